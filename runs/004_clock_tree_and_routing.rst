Run 004: rebuilt layout, clock tree insertion and global-route settings
=======================================================================

The whole flow was rebuilt from synthesis at the head of main, so that the
layout, the synthesized netlist and the RTL agree (run 003's layout was older
than the RTL). Synthesis and placement gave the same figures as runs/002b
(core_clk -11.5 ps at SS with ideal clocks). Three questions were settled on
the way: the clock tree's insertion delay, the cause of the static drop, and
the global-route layer adjustments.

Power grid
----------

Run 003's worst VDD drop (24.7 mV, 3.53%) lay on M1 at the right-hand ends of
short row pieces beside the FIFO macros, for example::

   FILLER_295_298,VDD,M1,16.1460,79.6500,0.675310
   clkbuf_leaf_63_core_clock_regs,VDD,M1,15.0660,79.6500,0.675310

The average drop was 2.1 mV, so the grid above M5 was not the limit. Its 102
V1.S.3 markers sat on the M1-to-M5 via stacks of the grid (for example at x =
102.852 um, on a VSS strap at 102.84 to 102.96 um), whose V1 cuts had no M2
end-cap. M2 rails were added above the M1 rails, joined to them and to the M5
straps, as in the platform's own grid. The rails did not change placement.

Clock tree experiments
----------------------

Each variant ran the clock tree stage on the same placement, up to the tree's
legalization and before any timing repair. Arrivals at the core_clk register
clock pins at SS with placement parasitics (ps):

.. list-table::
   :header-rows: 1

   * - variant
     - mean
     - earliest
     - latest
     - skew
   * - A: run 003 settings (BUFx24 SLVT levels, LVT root drivers, leaf clusters of 12 within 20 um)
     - 380.3
     - 337.0
     - 424.4
     - 87.4
   * - B: A with leaf clusters of 30 within 45 um
     - 377.3
     - 337.0
     - 418.0
     - 81.0
   * - C: B with SLVT BUFx24 root and port drivers and BUFx12f/BUFx16f levels
     - 342.2
     - 312.0
     - 385.6
     - 73.6
   * - D: A with clusters of 20 within 35 um and balanced levels
     - 379.2
     - 337.0
     - 419.5
     - 82.4
   * - E: C with SLVT controller cells and SLVT ICGx2 gates
     - 326.3
     - 287.1
     - 362.2
     - 75.1
   * - F: C with buffers every 100 um and at branch points 100 um apart
     - 348.1
     - 310.8
     - 384.8
     - 74.0
   * - G: C with clusters of 40 within 60 um
     - 335.8
     - 306.6
     - 380.5
     - 73.9
   * - H: E with ICGx3 and the distances of F
     - 332.1
     - 287.3
     - 361.2
     - 74.0

The path to a late sink in variant A showed where the time went: 80 ps from
the pin through the port buffer, the controller's gate and its mux, 31 ps of
wire from the root buffer to the tree's centre, then six BUFx24 levels of
about 30 ps each. SLVT drivers and BUFx16f levels (about 25 ps each) gave
most of the gain, and the stronger SLVT gates shortened the gated branches,
which hold the latest sinks. Variant E went into the flow (commit fe696a6).

Global route
------------

The first global route of the new tree used the layer adjustments of run 003
(0.5 on M2, 0.3 on M3, 0.25 above). It ended with no overflow, but only after
22.5 minutes of extra iterations, and the detours showed in the timing ahead
of repair (``5_global_route_timing.rpt``)::

   slow   setup  core_clk       -206.3     -19512.3      329
   slow   hold   core_clk        -75.1      -5740.1      138
   [INFO GRT-0018] Total wirelength: 602032 um

The worst setup path ran through nets of 15 to 17 fF at fanouts of 2 to 5,
and the worst hold path had a clock net to four clock gates with 123 ps of
wire delay at FF. Hold repair on that route inserted 515 buffers and still
ended at -76 ps, so the run was stopped during detailed routing. Layer usage
was 37% on M2 and under 31% elsewhere, so the adjustments were lowered to
0.25 on M2, 0.2 on M3 and 0.15 above. From the same tree database::

   slow   setup  core_clk        -93.7      -8890.6      279
   fast   hold   core_clk        -13.4       -718.0      143
   [INFO GRT-0018] Total wirelength: 573598 um
   [INFO GRT-0303] Global routing runtime = 00:03:02

A separate global route with the M2 rails' shapes removed and the old
adjustments had not ended after 28 minutes, so the rails were not the cause.
A variant of the tree that clustered the clock gates in twos within 25 um
(run in a scratch build) gave fast hold of -6.6 ps at global route, but 98 ps
of core_clk skew at the tree stage, and was not taken.

Routed layout
-------------

Detailed routing ended with no marker. From the flow's own extraction
(``5_route_timing.rpt``, ``5_route_clock.rpt``)::

   corner check  clock          wns_ps       tns_ps  failing
   slow   setup  core_clk          4.3          0.0        0
   slow   hold   core_clk         29.6          0.0        0
   fast   hold   core_clk          4.4          0.0        0

   clock     sinks       count     mean      min      max     skew
   core_clk  register     6437    332.0    278.3    372.7     94.4
   smp_clk   register      437    212.8    198.7    224.2     25.4
   hclk      register      561    201.5    184.4    230.5     46.1

Post-route repair
-----------------

The eco stage (``flow/eco.tcl``) repaired slew with a 20% margin (58
buffers) and hold to a 15 ps margin (519 buffers), placed the new cells with
the others locked, and removed the wires of the 1,098 nets whose pins had
changed. Detailed routing then stopped 20 minutes into the stage::

   [ERROR DRT-1231] Pin u_solver.read_data\[0\]/SE does not have access point
   Error: eco.tcl, 88 DRT-1231

The net on that pin was not among those rerouted: a neighbouring cell that
moved or grew took its access. The finish now starts from the routed
database, and the eco stage stays in the flow behind ``FINISH_SOURCE=eco``.
The fix to try is to remove the wires of every net on the cells next to a
moved or resized cell, or of all nets while keeping their guides.

Sign-off
--------

``signoff run signoff/oeq.toml --record`` on the finished layout, in 27
minutes. Verdict lines, as printed::

   PASS  lock, design, bench, size, coverage, placement, lvs, parasitics,
         corners, power, gatesim, macros, routing, mutants, exceptions, sdc, goals
   FAIL  structure    7 of 8 items passed    (a pending row with nothing under it)
   FAIL  equiv        6 of 7 items passed    (the same)
   FAIL  grid         7 of 8 items passed    (the same)
   OPEN  electrical   10 of 19 items passed
   FAIL  slack        58 of 65 items passed
   FAIL  crossings    14 of 16 items passed
   FAIL  ir           2 of 4 items passed    (pending rows with nothing under them)
   FAIL  drc          3 of 4 items passed    (a pending row with nothing under it)
   FAIL  constrained  26 of 27 items passed  (the same)
   FAIL  clocks       22 of 28 items passed
   OPEN  rtl          4 of 6 items passed
   FAIL  record       0 of 1 items passed    (no row yet; this run wrote it)
   SIGNOFF FAIL oeq (not signed off): 17 passed; failed: equiv, structure,
   crossings, grid, ir, drc, slack, clocks, constrained, record; open: rtl,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 003, these now pass: shift-mode hold (+4.4 ps at FF), the VSS
rail (IR drop 2.28% on VDD and 1.82% on VSS, limit 2.5%), the V1.S.3
markers, the two undriven scan inputs, equivalence with the synthesized
netlist, and the controllers' clock ports (a buffer now stands at each). The
crossings check failed once more, because the entry for scan_out came after
the qualified configuration entries and so never matched. With it moved
ahead, ``signoff run --only crossings`` passes but for the pending row that
this run made stale. The pending file was then brought to this run.

Worst paths of each mode, from the sign-off report::

   pass setup/func/SS   +4.3 ps  u_solver.u_fma.add_x[1]/QN to u_solver.u_fma.s2_zero/D
   pass hold/func/SS   +29.6 ps  u_gram_engine.band_word1[11]/QN to u_gram_engine.hold_imag[63]/SI
   pass hold/func/FF    +4.4 ps  u_gram_engine.ref_ce[0]/QN to u_ref_ram0.u_macro/ce_in
   fail setup/shift/SS -15.1 ps  core_rst_n to u_ahb_slave.hrdata[28]/D, 2 of 16,280 endpoints
   pass hold/shift/FF   +4.4 ps  u_gram_engine.ref_ce[0]/QN to u_ref_ram0.u_macro/ce_in
   fail hold/capture/FF -4.2 ps  scan_in[15] to u_register_file.band_enable[1]/SI, 1 endpoint

The misses that remain, each in ``signoff/pending``:

* Slew at 37 pins at SS, worst 0.409 ns against 0.32 ns, since the post-route
  repair could not run.
* The test-mode reset path from core_rst_n to hrdata (-15.1 ps) and one
  scan_in hold path in capture mode (-4.2 ps).
* Clock pins: 19 register clock pins over 60 ps at TT (worst 72.7 ps), and
  56 of 139 core_clk port registers more than 47.1 ps from the mean arrival
  (worst 49.7 ps early, the coef_data flops behind a clock gate).
* rtl: 1,697 of 7,198 registers and 34 RAM inputs differ between the RTL and
  the final netlist, while equiv and gatesim pass. Run 003 took this for a
  stale layout, which this run rules out. The cause is not found yet.

The project's own scripts on this layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift (``tests/netlist``, final netlist)
     - pass: 16 chains, 7,405 flops traced and flushed; its faulty-netlist demonstration is rejected
   * - controller pulses (synthesized netlist)
     - pass; its demonstration is rejected
   * - four-state X check (synthesized netlist)
     - fail: coef_first, coef_last and coef_enable unknown after reset while coef_valid is low, 1,274 errors; its demonstration is rejected
   * - targets (``make check-targets``)
     - core_clk insertion 372.7 ps latest, mean 332.1 ps (limit 350); skew 94.4 ps SS, 82.9 ps FF (limit 80); smp_clk 225.9 ps and 27.1 ps pass; hclk skew 46.1 ps; SLVT 6.3%; utilization of the L 57.2%; clock-tree pin slew 176.8 ps at TT (limit 60)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - core_clk setup at SS (flow's extraction)
     - +11.3 ps
     - +4.3 ps
   * - hold at FF, func / shift
     - +1.7 ps / -128 ps
     - +4.4 ps / +4.4 ps
   * - core_clk arrival, mean / latest
     - 362.1 / 408.2 ps
     - 332.1 / 372.7 ps
   * - core_clk skew at SS
     - 78.7 ps
     - 94.4 ps
   * - static IR drop, VDD / VSS
     - 3.53% / not computed
     - 2.28% / 1.82%
   * - V1.S.3 markers
     - 102
     - 0
   * - slew misses at SS
     - 116 pins, worst 0.75 ns
     - 37 pins, worst 0.41 ns
   * - sign-off checks passed
     - 17
     - 17, with 7 more failing only on stale pending rows
