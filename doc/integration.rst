Integration notes
=================

``oeq`` is delivered as a hardened flat block with an L-shaped outline. The
DPD actuator sits in the north-east notch and takes the coefficient stream
from pins on the notch's two inner edges. These notes list what the chip
level must provide and what it may rely on. Port and register behaviour is
in the interface notes (Bekasi-OEQ interface).

Hand-off views
--------------

``make handoff`` builds the views from the finished database into
``build/oeq/handoff/``. Nothing in that folder is committed, and every view
is rebuilt from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``oeq.gds``
     - the finish stage, copied
   * - abstract of the L outline with its pins
     - ``oeq.lef``
     - ``write_abstract_lef``, cut to the L
   * - timing model, one per corner
     - ``oeq_ss.lib``, ``oeq_ff.lib``
     - ``write_timing_model`` on the routed parasitics, functional mode
   * - netlist
     - ``oeq.v``
     - the finished database, without fill and tap cells
   * - parasitics, one per corner
     - ``oeq_ss.spef``, ``oeq_ff.spef``
     - the kit's extraction rules
   * - constraints, one per mode
     - ``oeq_func.sdc``, ``oeq_shift.sdc``, ``oeq_capture.sdc``
     - ``write_sdc`` with every value resolved

Each timing model is written in a session with only its own corner loaded,
because a session with both corners gives the fast view the slow
clock-to-output delays and hides hold misses at the chip level. The models
are written without the SDC's input drivers, which ``write_timing_model``
would otherwise count into every arc, and they declare VDD and VSS as supply
pins. The kit has one set of extraction rules, so the two SPEF files differ
only in their headers. The SDC files time the netlist with its SPEF. Their
port delays refer to register clock pins inside the block, which the timing
models do not have.

The abstract's obstructions cover exactly the L on M1 to M7, and on M8 the
grid's straps cut to the L. M9 carries the VDD and VSS pins, which the chip
grid must overlap, and no obstruction. ``make check-abstract`` holds the
abstract to the layout: its size and outline, each pin's shape, layer and
edge, a free notch, the same ports in the abstract, both models and the
netlist, and a link of the abstract with both models in OpenROAD.
``make check-abstract-fails`` shows it rejecting a pin moved to the south
edge and an obstruction in the notch.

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
* Signal pins are 0.024 um wide and 0.24 um long, except those on the west
  edge, which are 0.192 um long.

Clocks
------

core_clk and smp_clk reach their registers through the block's own clock
controllers, with at most 350 ps of insertion from the pin at the slow
corner. hclk passes a plain mux that takes scan_clk in test mode. The port
budgets count from each domain's mean clock arrival, so the actuator's tree
and the AHB fabric's must have a similar insertion delay. Arrivals at the
slow corner, from the pin to the register and SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - clock
     - mean
     - latest
     - skew
     - source
   * - core_clk
     - 314.0 ps
     - 332.2 ps
     - 39.9 ps
     - run 022 (runs/021), routed and extracted
   * - smp_clk
     - 215.5 ps
     - 221.7 ps
     - 26.2 ps
     - run 022 (runs/021), routed and extracted
   * - hclk
     - 213.2 ps
     - 240.3 ps
     - 42.5 ps
     - run 022 (runs/021), routed and extracted

At the fast corner core_clk spans 187.9 to 221.4 ps, smp_clk 128.1 to
153.4 ps and hclk 136.6 to 165.6 ps (run 022, target check). hclk enters
through an SLVT BUFx24 beside its pin, which the tree stage places, and then the
mux, as core_clk and smp_clk enter through a BUFx24 and their controllers.
All of these figures rest on the SRAMs' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - obs_*, ref_*, trigger
     - smp_clk
     - 460 ps input delay after the mean arrival
   * - coef_ready
     - core_clk
     - 420 ps input delay
   * - coef_data, coef_valid, coef_first, coef_last, coef_enable
     - core_clk
     - 470 ps output delay
   * - AHB inputs / outputs
     - hclk
     - 2,200 ps input / 2,000 ps output delay
   * - test inputs, scan_out
     - scan_clk
     - 4,000 ps

Resets
------

core_rst_n, smp_rst_n and hresetn assert asynchronously and are released
through each domain's synchronizer. hresetn must be released on a rising
edge of hclk, within the AHB inputs' 2,200 ps input delay. Every reset must
be held for at least 8 hclk periods (32 ns) with all three functional clocks
running, and no clock may be stopped while a reset is released. In test mode
the synchronizers pass the raw resets.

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
* After scan_en falls, scan_en and scan_clk stay low for at least 7 ns, in
  which the selected controller gives its two pulses, and the resets,
  test_domain and the AHB inputs do not change in that time.
* The 16 scan chains run from scan_in[i] to scan_out[i]. Placement stitches
  them by location, the tree stage puts each domain's run of a chain in
  leaf order, and the flow writes the final order to ``scan_chains.txt``.
  They hold 7,503 flops, 469 on each chain but chain 8 (468). Chain 13 passes from core_clk to
  smp_clk flops and chain 14 from smp_clk to hclk flops, each through one
  lockup latch. The flops have only an inverted output, so a chain's
  polarity follows from its flop and inverter count, which
  ``tests/netlist/scan_chains.py`` reports.

Power
-----

The static IR-drop limit of 2.5% is shared between the block and the chip
grid, since their drops add. Sign-off on run 022's layout (runs/021) read
2.09% on VDD (14.6 mV) and 1.82% on VSS, both lowest at the ref FIFO's
register file near the west edge. The workload's power is 102.6 mW at TT
(sign-off). Of
that, 81.2 mW is the macros': 41.2 mW from their typical-only views and
40.0 mW that the specification adds for the 12 instances, so the figures
are estimates. The plan (Power) gives the power by clock domain at TT and SS.
The chip grid must meet the M9 straps, which carry VDD and VSS at a 21.6 um
pitch, over their whole length.
