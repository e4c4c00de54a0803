Run 019: the foreign-reset mend laid out, clock-path slew over its limit
=======================================================================

What ran
--------

A clean clone at 3eb841e, with ``build/`` linked to an empty folder, ran
``make -j4 signoff SIGNOFF_FLAGS=--record`` from 18:47, beside a ``.ci/run``
in another clean clone. The flow is run 018's; the RTL is that of 3eb841e.
The build folder was lost with the machine that ran it, so the figures below
are those read off its logs and reports while the machine stood; none can be
read again.

Stage times: placement 1,131 s, shift 218 s, detailed route
3,344 s (0 markers after 16 iterations), eco Vt swaps 203 s in func and
238 s in shift. Global route had 0 gcells of overflow, and its func repair
gained 25.1 ps of setup.

Cause of the RTL change
-----------------------

The register file of dde6e8a fed core_reset_in_h, which rises as soon as
core_rst_n falls, at any point of an hclk cycle, straight into
``window_denied`` and ``window_fault``. From there it reached
window_pending's flop and the AHB slave's response flops through paths of
different delay. With core_rst_n falling just before the hclk edge of a
window read's address phase, window_pending's flop took the rise and the
slave's flops did not: the slave waited one cycle and then ended the read
OKAY with the register at the next address on the bus (design review, S6).
The core control read h_reset_in_core and smp_reset_in_core the same way.

In 3eb841e the sequencer exports its registered copy ``core_reset_seen``,
which the register file reads, and the core control takes each foreign
copy through one flop of its own (``h_reset_seen``, ``smp_reset_seen``).
``make check-reset-reads`` traces each foreign reset copy to the flops that
read it. On the RTL of dde6e8a it finds 48, 882 and 246 reading flop bits
for core_reset_in_h, h_reset_in_core and smp_reset_in_core and fails; on
3eb841e it finds one each and passes.

Sign-off
--------

The sign-off step gave SIGNOFF PASS oeq: 27 passed (not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record), with setup +26.5 ps and
hold +0.3 ps (FF, smp_clk, u_capture_front.fifo_ref_data[39] to the
reference FIFO macro's wdata_in[39]), 50,124 cells at synthesis, 8,193.5 um2
of standard cells and 102.43 mW. The foreign reset check passed.

``make signoff`` then failed on the project's target check::

   FAIL clock_slew_func_fast: 77.2 ps at u_core_clock_trunk_1/A
   (shift and capture at the fast corner alike; 74.4 ps at the slow corner)

against the 75 ps clock-path slew limit of the SDC. The other targets
passed: register clock-pin slew at TT 45.4 ps, scan_en 1,753.8 ps (bound
1,882.4 ps), core_clk insertion 337.2 ps, smp_clk 221.7 ps, skew core_clk
35.8 / 35.2, smp_clk 29.7 / 27.1, hclk 43.3 / 29.8 ps (SS / FF), SLVT
10.7% (5,941 of 55,408 cells).

Diagnosis
---------

The net ``core_clock``, from the core_clk root buffer at (122.7, 0.7) um to
the four trunk repeaters, had guides of 62 um on M3, 30 um on M2 and 49 um
on M6; in run 018 the same net lay on M5 and M6 and read 57.3 ps. The net
comes from the netlist through ``insert_buffer`` and kept the signal type,
and the global router keeps only nets of the clock type to CLOCK_LAYERS
(M4 to M7), so it took the signal layers from M2. Run 018 had met the limit
because the router happened to choose upper layers. A swap of the four
trunk repeaters to RVT, tried on the routed database, gave 74.0 ps at the
fast corner and was not kept. 1164cff gives each root net, and each net from
a functional clock port to its controller, the clock type in the tree stage
(runs/020).

Failed or unchecked
-------------------

* The clock-path slew target failed; run 019 is not signed off.
* The hold margin at FF was 0.3 ps, on a path into a macro input that a Vt
  swap cannot mend.
* The lock item did not apply in the clone's folder.
* The layout picture, the power report and the hold census were not kept.
