Run 013: release 1.1, a clean make signoff with the hold repair at its causes
============================================================================

First attempt, stopped at global route
--------------------------------------

A clean clone at 99c9171 (runs/012's changes, with the route stage's func
and capture repairs both leaving the scan inputs to shift mode) ran
``make -j4 signoff SIGNOFF_FLAGS=--record`` from an empty build folder. Its
tree and shift stages matched trial B of runs/012 exactly (1,172 and 586
hold buffers, 709 links across leaves), and global route had no overflowing
gcell. After the route stage's capture repair, capture mode still read
-18.8 ps at FF on one endpoint::

   Startpoint: scan_in[15] (input port clocked by scan_clk)
   Endpoint: u_register_file.pivot_threshold[0] (SI)
   input external delay   174.6   (reference u_ahb_slave.held_address[10]/CLK)
   data arrival           196.9
   data required          215.7   (capture clock 201.8, uncertainty 8.0, hold time 5.9)
   slack                  -18.8

In capture mode the hclk registers run on scan_clk and the scan_in ports'
input delays count from them, while in shift mode the same link met its
margin. The capture repair had left the pin to shift mode, and sign-off times
it in capture mode, so the run was stopped there (07:13) and e0d45d8 keeps
the scan inputs in the capture repair. The route stage's capture step, run
again by hand on the stopped run's ``5_2_global_shift.odb`` with e0d45d8's
script, repaired it with 43 hold buffers (the stopped run: 42) and left
capture at +10.4 ps (scan_clk), +10.1 ps (core_clk) and +10.2 ps (smp_clk)
at FF.

The run of record
-----------------

A clean clone at e0d45d8, with an empty build folder, ran
``make -j4 signoff SIGNOFF_FLAGS=--record`` once, from 07:13, with no
interruption. Its stage times on 14 threads: synthesis 144 s, placement
894 s, tree 901 s, shift 252 s, global route and func repair 1,393 s,
detailed route 3,481 s (15,484 markers after the first iteration, none at
the end), eco 1,317 s in all with no detailed route, finish and GDS 312 s.
Once the flow had finished, ``make layout-picture``, ``make power-report``
and ``make hold-census THREADS=2`` ran in the same build folder beside the
sign-off. Sign-off's figures are in ``runs/signoff.csv``.

Hold buffers of the final database (``make hold-census``)::

   stage           scan SI functional D  macro input  output port        other    total
   tree                  0           47           73            0         1052     1172
   shift               275          116            0            0          195      586
   route_func            0            2            0            0           23       25
   route_shift          24            0            0            0            5       29
   route_capture         0            0            0            0           43       43
   all                 299          165           73            0         1318     1855

Run 010 had 14,366. Of the 7,505 scan links, 6,778 now join flops of one
leaf, and 6,712 of those need no buffer: the least hold among them is
10.7 ps once extracted. Of the 709 links across leaves, 312 carry buffers.
The extraction read the links' hold at most 4.4 ps below the placement
estimate on 99% of them, and more than 10 ps below on 19 in shift mode and
12 in func mode.

Hold on the extraction before and after the eco stage's Vt swaps, FF,
worst of each mode::

                       route stage   after the eco
   func      core_clk     +2.5 ps       +2.5 ps
   shift     scan_clk     -3.0 ps       +1.1 ps
   capture   scan_clk     +9.6 ps       +9.6 ps

The shift miss was the link from scan_in[3] through its port buffer
(input9180, BUFx2 LVT) to ``u_band_extractor.u_mixer.product_sum_q[4]``: a
long wire from the port, with 20.8 ps of wire delay and 77.7 ps of slew at
the SI pin once extracted. The eco took the port buffer to RVT (+4.1 ps).
Port links are the links that the estimate misjudges most: run 010's worst
was also a port link (-39.0 ps from estimate to extraction, runs/011). The
route stage's 10 ps margin did not cover this one, and the final hold in
shift mode rests on that one swap.

First pass: sign-off
--------------------

``make signoff`` ended with status 1. Sign-off read::

   SIGNOFF FAIL oeq (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/shift/FF: -0.002896 ns (at least 0), scan_in[3] to u_band_extractor.u_mixer.product_sum_q[4]/SI; 1 of 16362 endpoints miss
   fail slew/func/TT: 61.953 ps (at most 60), u_fifo_ref.write_gray[3]/CLK; 13 of 7531 pins over (and in shift and capture)

and the project's target check failed the clock-path slew at SS (75.2 ps at
the same pin, four pins over the SDC's 75 ps) and the sink slew at TT. Every
other check passed: setup +31.6 ps (run 010: +25.7 ps), 0 router markers,
drc, lvs, IR drop, the netlist checks and the abstract check.

* The hold miss. The eco had judged the link at +1.1 ps after its swap.
  The port budgets count from the register nearest the mean clock arrival,
  which ``at_mean_arrival`` picks when the SDC is read, and the eco's sessions
  read the SDC before the extraction. Read after it, as sign-off reads it,
  the same link gives -2.2 ps on ``6_final.odb`` (sign-off: -2.9 ps), since
  the reference register changes. No Vt swap is left on the link: its only
  cell, the port buffer, is already RVT.
* The clock slew. ``clkbuf_leaf_4_smp_clock_regs`` (BUFx16f SLVT, from the
  tree builder) drives 33 pins from y = 79 to 98 um, both FIFOs' write-side
  flops and SRAM clocks, and u_fifo_ref's eleven write-side flops at its far
  end read 68.1 to 75.2 ps at SS. Run 010 read 72.8 ps at the same pin, on
  the same tree with other routing around it.

Second pass
-----------

Two commits change the eco stage only: 0347f4d reads the extraction before
the SDC in the eco's timing sessions and puts an HB4xp67 RVT ahead of
``product_sum_q[4]/SI`` (``ECO_HOLD_PINS``), and 0b1c8d5 gives the eleven
flops a BUFx16f SLVT of their own, fed from the leaf's input net
(``ECO_LEAF_SPLITS``). A check of the eco's first step on the first pass's
routed database placed the delay cell 0.7 um from its pin and the new leaf
buffer at (11.3, 84.0) um, and left five nets to route. The same clone was
brought to 0b1c8d5 with ``git pull``, and ``make -j4 signoff
SIGNOFF_FLAGS=--record`` started again at 10:45; every stage before the eco
was up to date by its content hash. So the run of record spans two commits,
e0d45d8 up to the route stage and 0b1c8d5 from the eco stage on.

Second pass: outcome
--------------------

The eco's first detailed route stopped on DRT-1231 at
``u_sequencer.shadow_delay0[5]/SE``, a pin that no edit touched, after two
iterations (129 and 102 markers); the stage unrouted the 21 nets of that
cell and its neighbours, as it does, and the second attempt ended with no
marker. The eco stage took 5,018 s in all.

Sign-off::

   SIGNOFF PASS oeq

                                release 1.0 (run 010)   release 1.1 (run 013)
   setup, SS, func and capture          +25.7 ps              +31.6 ps
   setup, SS, shift                    +146.7 ps              +53.5 ps
   hold, FF, func and capture           +17.5 ps               +2.5 ps
   hold, FF, shift                      +10.6 ps               +2.5 ps
   clock-path slew, SS / FF        72.8 / 54.5 ps         70.0 / 57.9 ps
   register clock-pin slew, TT        59.3 ps              57.9 ps
   insertion, core_clk / smp_clk  340.9 / 234.5 ps       327.0 / 233.3 ps
   SLVT share                            8.4%                   9.9%
   IR drop, VDD / VSS             2.08 / 1.82%           2.08 / 1.82%
   standard cells                      67,697                 55,143
   standard-cell area             8,995 um2              8,131 um2
   routed utilization of the L        58.2%                  55.9%
   power, TT / SS (power-report)  102.43 / 99.91 mW      101.88 / 99.44 mW
   core_clk power, TT / SS        20.00 / 17.57 mW        19.46 / 17.11 mW

The project's target check passed, and the netlist checks and the abstract
check ran beside sign-off as parts of ``make signoff``. Power falls by
0.55 mW at TT, nearly all of it in core_clk's
group; the macros' 41.18 mW from their views and the
specification's 40 mW are unchanged. The hold margins at FF are thinner than
release 1.0's, since every repair now works to 10 ps rather than 25 ps.

Not done: a single uninterrupted ``make signoff`` at 0b1c8d5 or later (about
3.5 hours); the eco's two fixes are named pins, so a rebuild whose placement or
tree differ needs them found again.
