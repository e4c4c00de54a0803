Run 014: release 1.1, one uninterrupted make signoff at one commit
=================================================================

What ran
--------

A clean clone at a1a00ce, with ``build/`` linked to an empty folder, ran
``make -j4 signoff SIGNOFF_FLAGS=--record`` once, from 13:13 to 17:25, with
no interruption and no commit pulled in between. ``make`` ended with status
0. The flow files at a1a00ce are those of 0b1c8d5: the commits between them
change only documents, run records, the layout picture and
``signoff/pending``. Once the flow had finished, ``make layout-picture``,
``make power-report`` and ``make hold-census THREADS=2`` ran in the same build
folder beside the sign-off.

Stage times, on 14 threads for the layout stages: synthesis 136 s,
floorplan 34 s, power grid 25 s, placement 889 s, tree 714 s, shift 190 s,
global route and func repair 956 s, shift and capture repairs 391 s, detailed
route 3,191 s (0 markers), extracted reports 525 s, eco 5,517 s in all
(clock step 449 s, detailed route 4,007 s, Vt swaps and reports 1,061 s),
finish and GDS 228 s, hand-off views 849 s of stage time (four at a time), sign-off 1,712 s.

The eco's first detailed route stopped on DRT-1231 at
``u_sequencer.shadow_delay0[5]/SE`` after two iterations (129 and 102
markers), as in run 013's second pass; the stage unrouted the 21 nets of that
cell and its neighbours and the second attempt ended with no marker.

The same result as run 013
--------------------------

Each stage's output matched run 013's where it was compared:
``1_synth.v``, ``4_place.def`` and ``scan_chains_placed.txt`` are the same
files (md5), the hold buffers of each repair are the same in number, the
power report is the same line for line at TT and SS, ``runs/signoff.csv`` is
the same file, and ``make layout-picture`` wrote the same PNG as the one in
``doc/images``. ``6_final.gds`` differs from run 013's from byte 18 on, that
is in its header's date; the two GDS files were not compared shape by shape.

Sign-off::

   SIGNOFF PASS oeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup, SS, func and capture     +31.6 ps  u_solver.u_fma.add_y[10]/QN to u_solver.u_fma.s2_shift[1]/D
   setup, SS, shift                +53.5 ps  smp_rst_n to u_ahb_slave.hrdata[28]/D
   hold, FF, every mode             +2.5 ps  u_capture_writer.ref_wdata0[92]/QN to u_ref_ram0.u_macro/wd_in[92]
   register clock-pin slew, TT      57.9 ps  u_fifo_obs.u_read_pointer_sync.first_stage[1]/CLK
   IR drop, VDD / VSS           2.08 / 1.82% at u_fifo_ref.u_storage.u_macro
   coverage, lines / branches  99.2 / 98.8%
   mutants, all / control      86.7 / 75.0% (26 of 30, 15 of 20)

The project's target check (``make check-targets``, part of ``make
signoff``) passed::

   clock-path slew, SS / FF     70.0 / 57.9 ps, 0 of 9,404 clock pins over 75 ps
   insertion, core_clk          327.0 ps (mean 306.0 ps)
   insertion, smp_clk           233.3 ps (mean 218.7 ps)
   skew SS / FF, core_clk       36.7 / 27.9 ps
   skew SS / FF, smp_clk        30.6 / 25.0 ps
   skew SS / FF, hclk           43.8 / 30.5 ps
   SLVT share                   9.9% (5,454 of 55,143 standard cells)
   utilization of the L         55.9% routed (21,455 of 38,361 um2), 52.0% at the floorplan

Each of its failing-input demonstrations was rejected, and so were the
abstract check's (a pin moved off the notch's edge, an obstruction in the
notch); the abstract check passed on the hand-off views.

Hold buffers of the final database (``make hold-census``)::

   stage           scan SI functional D  macro input  output port        other    total
   tree                  0           47           73            0         1052     1172
   shift               275          116            0            0          195      586
   route_func            0            2            0            0           23       25
   route_shift          24            0            0            0            5       29
   route_capture         0            0            0            0           43       43
   all                 299          165           73            0         1318     1855

and the eco's one HB4xp67 ahead of ``u_band_extractor.u_mixer.product_sum_q[4]/SI``.

Power (``make power-report``, the workload's activity; the macros from their
typical views, so every figure is an estimate)::

   group         TT mW    SS mW
   core_clk      19.46    17.11
   smp_clk        0.98     0.87
   hclk           0.25     0.27
   macros        41.18    41.18
   total        101.88    99.44   (with the specification's 40.00 mW for the macros)

Netlist checks (``make -C tests/netlist all fails``, part of ``make
signoff``): controller, xcheck, scan_shift (16 chains, 7,503 flops),
controller_ss and controller_ff passed, the roots' fan-in annotated with 63
cells; port to root in functional mode 62.3, 64.1 and 48.3 ps for core, smp
and hclk at SS and 36.0, 36.9 and 28.2 ps at FF. Each faulty netlist was
rejected: controller 18 errors, controller_ss 16, controller_ff 14,
xcheck 1,278 (coef_valid unknown), and scan_shift (chain 0 traces 468 of 469
flops, 131 mismatches).

Open
----

* The eco's two fixes name their pins (``ECO_HOLD_PINS``, ``ECO_LEAF_SPLITS``).
  This run placed and built the tree exactly as run 013 did, so they applied;
  a change upstream of the eco needs them found again.
* The route stage's repairs still choose the port budgets' reference register
  before the extraction is read; only the eco reads the extraction first.
* Hold at FF is +2.5 ps in every mode, against +17.5 ps (func and capture)
  and +10.6 ps (shift) in release 1.0, since every repair now works to 10 ps.
