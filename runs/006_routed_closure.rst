Run 006: the closure rebuild routed
===================================

Run 005 took the closure fixes from synthesis to detailed routing, where the
router did not converge. Run 006 starts from run 005's placement (the same
synthesis, floorplan, grid and placement, reused by the stage hashes) with
one change to the tree stage, and goes on to the sign-off run.

Detailed routing of run 005
---------------------------

Run 005's router printed its markers by kind after each iteration. From the
4th iteration on, most were rect-only markers on M4 and M5, which no earlier
run had shown::

   [INFO DRT-0199]   Number of violations = 298.     (4th iteration)
   Viol/Layer          M2     M3     M4     M5     M6
   EOL                  1      0      0      0      0
   Metal Spacing        0      2     15      2      0
   Rect Only           15      0     93    150      6
   Short                0      0     11      0      0
   eolKeepOut           3      0      0      0      0

The kit's technology LEF gives M2 to M7 the rect-only rule, and a wire wider
than 24 nm on M4 and M5 a spacing of 72 nm to its neighbours. Run 005's
trunk and region nets were the only nets wider than the default, at double
width, and run 004's router log, without that rule, has no rect-only marker.
The router cannot join a double-width wire to a via or a default-width
branch without a shape that is not a rectangle, so these markers could not
clear. The rule on the trunk and region nets is now double spacing at the
default width (commit e9c9d99); the process of run 005 was stopped at the
end of the session in its 42nd iteration with 241 markers.

Tree stage
----------

The tree stage ran again on run 005's placement, at commit e9c9d99, with 6
threads for the back end. At the slow corner, from each clock port (ps)::

   clock     sinks       count     mean      min      max     skew
   core_clk  all          6545    322.6    305.7    334.4     28.8
   smp_clk   all           441    227.0    211.8    243.4     31.6
   hclk      all           561    209.2    194.9    238.6     43.8
   Worst clock-pin slew (ps): 72.9

Against run 005's tree stage (285.8 mean, 298.7 latest, 22.2 skew), the
default-width trunk costs core_clk 37 ps of insertion. smp_clk and hclk are
unchanged. Setup at SS is +13.7 ps and hold at FF +17.1 ps after the
stage's repair, which inserted 12,527 hold buffers; the shift stage added
1,455 more.

The hold buffers were traced to the pins that they feed, on the shift
stage's database: 13,982 BUFx2 in all, of which about 8,700 feed a scan flop's
SI pin and about 2,000 the inverters of a chain. Hold repair aims 25 ps past
zero at FF, and a chain's link from one flop's QN to the next flop's SI is
shorter than that, so almost every link gets a buffer. Run 004, with a
15 ps margin, had 8,016. This is left as it is in this run.

Global route
------------

::

   route: 0 gcells overflow after global routing     (588,852 um)
   before repair   setup -211.0 ps SS (core_clk), hold -36.5 ps FF, 85 slew misses
   after repair    setup +28.4 ps SS, hold +25.0 ps FF (func), no slew or capacitance miss
   shift, capture  hold +25.0 ps FF after their own repair (13 and 57 buffers)

The func repair inserted 86 buffers for setup, resized 567 cells (456 of
them by Vt) and inserted 348 hold buffers.

Detailed route
--------------

The router converged this time, with no rect-only marker at any iteration::

   [INFO DRT-0199]   Number of violations = 18109.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 2806.    (1st)
   [INFO DRT-0199]   Number of violations = 1981.    (2nd)
   [INFO DRT-0199]   Number of violations = 63.      (3rd)
   [INFO DRT-0199]   Number of violations = 3.       (8th to 10th)
   [INFO DRT-0199]   Number of violations = 0.

The route stage took 8,582 s on 6 threads, most of it in the first two
iterations (36 and 46 minutes). Extracted with the flow's rules, func mode::

   slow   setup  core_clk   +18.0 ps     fast   hold   core_clk   +16.8 ps
   slow   setup  smp_clk   +269.5 ps     fast   hold   smp_clk    +20.0 ps
   slow   setup  hclk      +730.7 ps     fast   hold   hclk       +21.4 ps
   slew misses 0, capacitance misses 0

and the clock arrivals at the slow corner (ps)::

   clock     sinks       count     mean      min      max     skew
   core_clk  all          6545    303.6    285.3    359.4     74.1
   smp_clk   all           441    220.7    205.7    234.4     28.8
   hclk      all           561    201.0    185.6    231.3     45.7
   Worst clock-pin slew (ps): 72.7

core_clk's mean fell by 19 ps from the tree stage's estimate, but its latest
sinks rose by 25 ps. All 16 sinks later than 340 ps hang on one leaf,
``u_core_clock_leaf_342`` at (175.2, 35.4) um, which serves 13 gram_engine and
solver flops beside it and three solver flops (``op_a[3]``, ``op_a[5]``,
``op_b[2]``) 23 um away at x = 198 um. Those three arrive at 359.4 ps, 17 ps
after the leaf's near sinks. A sibling leaf on the same branch net,
``u_core_clock_leaf_346``, lies 14 to 16 um from them.

Eco on the routed database
--------------------------

The eco stage's first session stopped in the slew repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_sequencer.eng_config\[31\]/QN' and net '_35277_' at grid (104595, 47595):
   found route to 1 pins, expected 2

Run 004's eco had not met this. A trial in a scratch folder (4 threads)
added a step ahead of the repair that moves each register clock pin later
than 340 ps at SS to the nearest sibling leaf (a buffer on its own leaf
buffer's input net, so under the same gating). On run 006's database it moved
the three solver flops to ``u_core_clock_leaf_346`` (305 ps by the placement
estimate) and nine gram_engine flops to ``u_core_clock_leaf_343``
(about 335 ps). Four variants of the parasitics set-up were tried, and none
reached the end of the session:

* per-move estimates of the two changed nets on the global route:
  ``[ERROR EST-0104] inconsistent parasitics state`` in the slew repair;
* the same with the estimate switched to placement after the SPEF was read:
  EST-0104;
* a new global route of the whole design ahead of the repair: EST-0104;
* placement estimates from the start, without per-move estimates: EST-0104.

The move itself works, but the eco stage does not yet run on this database,
so the committed eco stage is unchanged and the finish of run 006 starts
from the route stage's database (FINISH_SOURCE = route). The late leaf stays
as routed.

The moved flops need the repair: the worst setup path of the whole design
ends on one of them (``u_solver.phase[1]`` to ``u_solver.op_b[2]``, +18.0 ps
at SS), and it has that slack only because its capture clock arrives 55 ps
late. Moved to ``u_core_clock_leaf_346`` without repair, it would miss setup
by about 36 ps. A third trial script moved only the three solver flops
(threshold 345 ps), unrouted their three leaf nets and routed them again
without the resizer, to see the clock figures. Its detailed route stopped
after two iterations (134, then 121 markers) with::

   [ERROR DRT-1231] Pin u_gram_engine.hold_real\[133\]/D does not have access point

on a cell that no edit touched, as in run 004's eco, so it gave no figures.

Sign-off run
------------

The finish, the hand-off views and ``make signoff`` ran at commit 6d37c73 on
run 006's routed database, with FINISH_SOURCE = route and SIGNOFF_FLAGS =
--record (runs/signoff.csv). The verdict::

   SIGNOFF FAIL oeq (not signed off): 25 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the three failing groups, slack and electrical failed only on rows of
the pending list under which nothing fails any more::

   fail pending/slew/*: nothing fails under the pending row oeq:electrical:slew/*: remove the row
   fail pending/setup/shift/SS: nothing fails under the pending row oeq:slack:setup/shift/SS: remove the row
   fail pending/setup/capture/SS: nothing fails under the pending row oeq:slack:setup/capture/SS: remove the row
   fail pending/hold/capture/*: nothing fails under the pending row oeq:slack:hold/capture/*: remove the row
   fail pending/port_skew/*/SS/core_clk: nothing fails under the pending row oeq:clocks:port_skew/*/SS/core_clk: remove the row

Those five rows are removed. The one real miss is the clock slew at the
typical corner, on the three outlying sinks::

   fail slew/func/TT: 68.332 ps (at most 60), u_solver.op_b[2]/CLK; 3 of 7531 pins over

The rtl, equiv, structure, crossings, routing (0 router markers), drc, lvs,
gatesim, bench, coverage, mutants, power, ir, grid, sdc, exceptions,
constrained and corners checks pass. Sign-off's figures (all timing figures
rest on the fake macros' typical-only views, so they are estimates)::

   setup slack       +18.0 ps (func and capture, SS)     hold slack  +4.7 ps (shift, FF)
   hold, func FF     +16.8 ps                             hold, capture FF  +16.8 ps
   power             102.4 mW at TT (81.2 mW macros, of which 40.0 mW the specification's)
   IR drop           2.08% (14.6 mV)                      utilisation 47.8% of the bounding box
   wire length       478,097 um, 660,852 vias             placed cells 67,787
   SLVT share        8.1% (targets check)                 clock_slew_ps 68.3 (TT)

The worst path of each mode and corner, from sign-off's timing reports::

   func     SS setup   +18.0 ps  u_solver.phase[1] -> u_solver.op_b[2]
   func     SS hold    +36.5 ps  u_gram_engine.lanes[3].u_lane.real_rows[42] -> ...real_rows[43]
   func     TT setup  +165.6 ps  coef_ready (input port) -> u_coef_stream.queue[0][16]
   func     TT hold    +23.9 ps  u_gram_engine.lanes[3].u_lane.real_rows[42] -> ...real_rows[43]
   func     FF setup  +231.8 ps  coef_ready (input port) -> u_coef_stream.queue[0][13]
   func     FF hold    +16.8 ps  u_band_extractor.u_decimator.history[12][19] -> ...history[13][19]
   shift    SS setup  +165.3 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    SS hold    +22.2 ps  scan_in[5] (input port) -> u_band_extractor.u_mixer.product_sum_q[45]
   shift    TT setup  +330.0 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    TT hold    +11.6 ps  scan_in[5] (input port) -> u_band_extractor.u_mixer.product_sum_q[45]
   shift    FF setup  +420.9 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    FF hold     +4.7 ps  scan_in[5] (input port) -> u_band_extractor.u_mixer.product_sum_q[45]
   capture  SS setup   +18.0 ps  u_solver.phase[1] -> u_solver.op_b[2]
   capture  SS hold    +36.5 ps  u_gram_engine.lanes[3].u_lane.real_rows[42] -> ...real_rows[43]
   capture  TT setup  +165.6 ps  coef_ready (input port) -> u_coef_stream.queue[0][16]
   capture  TT hold    +23.9 ps  u_gram_engine.lanes[3].u_lane.real_rows[42] -> ...real_rows[43]
   capture  FF setup  +231.8 ps  coef_ready (input port) -> u_coef_stream.queue[0][13]
   capture  FF hold    +16.8 ps  u_band_extractor.u_decimator.history[12][19] -> ...history[13][19]

The shift-mode hold at FF (+4.7 ps, from scan_in[5]) is the thinnest margin
of the run.

The project's checks in the same make signoff
---------------------------------------------

Targets (``make check-targets``)::

   FAIL insertion_core_clk: 359.4 ps at u_solver.op_b[2]/CLK (mean 303.6 ps, 6533 registers, 12 SRAMs) (350.0 ps)
   PASS skew_core_clk_slow: 74.1 ps (285.3 to 359.4 ps)
   PASS skew_core_clk_fast: 70.4 ps (188.3 to 258.7 ps)
   PASS insertion_smp_clk: 234.4 ps at u_fifo_ref.u_storage.u_macro/wclk (mean 220.7 ps)
   PASS skew_smp_clk_slow: 28.8 ps     PASS skew_smp_clk_fast: 22.1 ps
   PASS skew_hclk_slow: 45.7 ps        PASS skew_hclk_fast: 32.4 ps
   PASS slvt_share: 8.1% (5462 of 67787 standard cells)
   INFO utilization: 58.2% of the L (22334 of 38361 um2), 52.0% at the floorplan
   FAIL clock_slew_func_slow: 109.4 ps at u_core_clock_leaf_343/A, 6 of 9356 clock pins over (75.0 ps)
   FAIL clock_slew_func_fast: 109.4 ps at u_core_clock_leaf_343/A, 3 of 9356 clock pins over (75.0 ps)
   FAIL sink_slew_func_typical: 68.3 ps at u_solver.op_b[2]/CLK, 3 of 7543 register and SRAM clock pins over (60.0 ps)

and the same slew lines in shift and capture mode: 10 failures. The flow's
own slew count after routing was 0; why it did not count these pins against
the SDC's clock-path limit was not looked into. ``u_core_clock_leaf_343``
and ``u_core_clock_leaf_342`` hang on ``u_core_clock_branch_10_0_net`` about
40 um (Manhattan) from its buffer at (197.4, 53.7) um. The insertion miss
comes from leaf_342 alone: every other core_clk sink arrives by 340 ps. The
check names only the worst slew pin, so the other five over 75 ps at SS were
not identified. make stopped at the failing check-targets, so its
failing-input demonstrations ran afterwards on their own (``make
check-targets-fails``, same database): the insertion limit of 100 ps and
the clock-path limit of 40 ps were both rejected (150 of 9,356 clock pins
over 40 ps).

Netlist checks (``make netlist-checks``): controller (zero delay, on the
synthesized netlist), controller_ss and controller_ff (final netlist with SDF,
66 cells in the roots' fan-in annotated), xcheck and scan_shift (16 chains,
7,503 flops) pass, and the controller, controller_ss, controller_ff and
xcheck demonstrations reject their faulty netlists. The scan_shift
demonstration stopped in its own mutator::

   mutate: u_capture_writer.ref_wdata0[126] drives 0 scan inputs

because the link from that flop to the next now passes a hold buffer. The
mutator now follows buffers and inverters from QN to the next SI (commit
234123d); run on run 006's netlist it bypasses the flop and the check
rejects it (chain 0 traces 468 of 469 flops, 131 mismatches).

``make power-report`` on the same layout, with the workload's activity
(69,215 nets, 2,485 without a toggle)::

   group        cells   total mW (TT)   total mW (SS)
   core_clk     60137          19.88           17.43
   smp_clk       2936           0.98            0.87
   hclk          4145           0.25            0.26
   macros          12          41.19           41.19   (from the typical views)
   macro_mw        12          40.00           40.00   (the specification's figure)
   total                      102.30           99.76

Abstract (``make check-abstract``) passes on run 006's views and rejects the
moved pin and the notch obstruction.

What is still open
------------------

* core_clk insertion (359.4 ps against 350 ps) and the clock slew of the
  same corner of the tree (109.4 ps against 75 ps on 6 pins at SS, 68.3 ps
  against 60 ps on 3 register clock pins at TT). The fix is known (move the
  outlying sinks to a nearer leaf, or keep the tree builder's leaves within
  a shorter reach of their branch buffer) but needs an eco stage that runs
  on this database, which RSZ-0074 and EST-0104 stopped.
* The eco stage itself on run 006's database.
* 14,400 hold buffers, most of them on scan chain links (see Tree stage).
* The shift-mode hold margin at FF, +4.7 ps.
