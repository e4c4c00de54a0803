Integration notes
=================

``oeq`` is delivered as a hardened flat block with an L-shaped outline. The
DPD actuator sits in the north-east notch and takes the coefficient stream
from pins on the notch's two inner edges. These notes list what the chip
level must provide and what it may rely on. Port and register behaviour is
in the interface notes (Bekasi-OEQ interface).

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/oeq/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``oeq.gds``
   * - abstract of the L outline with its pins
     - ``oeq.lef``
   * - timing model, one per corner
     - ``oeq_ss.lib``, ``oeq_ff.lib``
   * - netlist
     - ``oeq.v``
   * - parasitics, one per corner
     - ``oeq_ss.spef``, ``oeq_ff.spef``
   * - constraints, one per mode
     - ``oeq_func.sdc``, ``oeq_shift.sdc``, ``oeq_capture.sdc``

Each timing model is written in a session with only its own corner loaded,
because a session with both corners gives the fast view the slow
clock-to-output delays and hides hold misses at the chip level.

Outline and pins
----------------

* The notch (x above 0.6 W, y above 0.55 H) is free on every layer. The
  abstract shows the L as the cell's outline with obstructions over the
  block's own area only.
* Sample inputs and smp_clk enter on the west edge. coef_data[31:0] sits on
  the notch's west-facing inner edge and coef_data[63:32], coef_valid,
  coef_first, coef_last, coef_enable and coef_ready on its north-facing
  inner edge, all near the inner corner. Everything else is on the south
  edge.
* Signal pins are on M4 to M7. VDD and VSS pins are M9 straps, which the
  chip grid must meet over their whole length.

Clocks
------

* core_clk and smp_clk reach their registers through the block's own clock
  controllers, with at most 350 ps of insertion from the pin at the slow
  corner. The port budgets count from each domain's mean clock arrival, so
  the actuator's tree must have a similar insertion delay.
* hclk passes a plain mux that takes scan_clk in test mode.
* No clock may be stopped while a reset is released. Every reset must be held
  for at least 8 hclk periods with all three functional clocks running.

Coefficient stream
------------------

The actuator takes a beat when coef_valid and coef_ready are both high. It
restarts its index at coef_first, ignores beats with coef_enable low, and
applies a set only when it has taken the beat with coef_last. A set cut
short by a reset or an abort is never resumed, so a partial set must be
discarded.

Test
----

* The tester holds test_mode, scan_en and test_domain at 0 in functional
  operation.
* test_mode changes only while all three resets are asserted, and the resets
  stay asserted for 8 more hclk tree pulses.
* scan_en changes only while scan_clk is low.
* In a capture window the controller selected by test_domain gives exactly
  two functional pulses after scan_en falls. 2'b11 and 2'b00 select none.
* The 16 scan chains run from scan_in[i] to scan_out[i]. The chain list
  written by the flow gives their order and length.

Power
-----

The static IR-drop limit of 2.5% is shared between the block and the chip
grid, since their drops add. The block's own drop is reported in the run
records at the workload's activity, with 4 mW per fakeram_256x128, 2.5 mW per
fakeram_256x64 and 1.5 mW per fakeregfile_64x64 added.
