Run 007: clock eco on run 006's routed database
===============================================

Run 006 signed off with one real miss and two misses of the project's
target check, all on one corner of the core_clk tree (runs/006). Run 007 is
the eco stage on run 006's routed database: it moves five clock pins to
nearer tree drivers, routes their nets again, and repairs setup and hold by
Vt swaps on the extraction. Synthesis, floorplan, placement, tree and route
are run 006's, reused by the stage hashes (6 back-end threads).

Cause, read from run 006's routed database
------------------------------------------

A session on ``5_2_route.odb`` with its SPEF (func mode) listed the branch
net ``u_core_clock_branch_10_0_net`` and the leaves on it, with the late
rising arrival and slew at SS (ps)::

   u_core_clock_branch_10_0/Y  (198.0, 53.9)  arr 269.2  slew  23.3
   u_core_clock_leaf_344/A     (198.0, 73.8)  arr 273.4  slew  27.7
   u_core_clock_leaf_347/A     (201.2, 73.6)  arr 273.6  slew  28.2
   u_core_clock_leaf_346/A     (200.5, 47.7)  arr 276.1  slew  33.8
   u_core_clock_leaf_343/A     (172.2, 39.0)  arr 304.9  slew 109.4
   u_core_clock_leaf_342/A     (175.8, 35.5)  arr 304.4  slew 108.1

The two late leaves stand in the 10 um channel between the SRAMs
``u_band_ram1`` and ``u_obs_ram2``; their branch buffer stands east of
``u_obs_ram2``. The SRAM's view obstructs M1 to M4 over its whole
16.7 x 84 um, and the routed DEF shows the branch net going down M5 at
x = 195.8 um to y = 2.3 um, west on M4 under the SRAM's south end, and up
M5 at x = 175.3 um: about 100 um of wire where the straight distance is 44.
That wire gives the 109 ps of slew at the two leaves' inputs, the miss of
the clock-path limit (75 ps).

``u_core_clock_leaf_342`` drives 15 gram_engine and solver flops beside it
(340 to 343 ps) and three solver flops east of ``u_obs_ram2``
(``op_b[2]``, ``op_a[3]``, ``op_a[5]`` at x = 198.5 um, 23 um away) at
359.4 ps with 71.5 ps of slew at SS and 68.3 ps at TT: the insertion miss
(350 ps) and sign-off's clock-pin slew miss at TT (60 ps). Their
neighbours ``op_b[0]``, ``op_b[3]`` and ``op_a[0]`` hang on
``u_core_clock_leaf_346`` at 304.7 ps.

Before the eco, the slack of paths at those pins (func, ps)::

   u_solver.op_b[2]   setup to D +18.0 (SS)   hold from CLK +75.1 (FF)
   u_solver.op_a[5]   setup to D +31.8        hold from CLK +74.3
   u_solver.op_a[3]   setup to D +61.1        hold from CLK +61.5
   leaf_342/343 sinks hold from CLK +25.4 to +94.6 (FF), setup over +80

The worst setup path of the design, ``u_solver.phase[1]`` to ``op_b[2]``,
passes through five hold buffers and an RVT OR3, OAI22 and NAND2; it has
+18.0 ps only because its capture clock is 55 ps late.

Eco stage
---------

The resizer-based eco of runs 004 and 006 is replaced (commits f440122,
76fd5a6). The stage adds no cell and changes no cell's footprint:

* ``clock``: the pins of ``ECO_CLOCK_MOVES`` (flow/backend.mk) move to
  their new driver, each checked to be on the named present driver's net
  first: the three solver flops to ``u_core_clock_leaf_346``, and the inputs
  of ``u_core_clock_leaf_342`` and ``u_core_clock_leaf_343`` to
  ``u_core_clock_branch_9_0`` (ungated like ``branch_10_0``, south of
  ``u_obs_ram2``, about 45 um up the channel). The four changed nets lose
  their wires and get a new global route.
* ``route``: detailed route with the DRT-1231 retry, then extraction.
* ``vt``, one session a mode (func, shift, capture): setup misses under
  10 ps at SS take the slowest data-path cell of the path to SLVT, hold
  misses under 10 ps at FF take the cell with the most setup slack to the
  next slower flavour (SLVT, LVT, RVT). A swap stays only if the slack
  through the cell at the other corner stays inside its margin. The Vt
  flavours share one layout, so the wires stay valid.
* ``report``: each mode timed on the extraction after the last swap.

The check of a move's present driver was seen to stop the stage: the clock
step with the triple ``u_solver.op_b[2]/CLK u_core_clock_leaf_343
u_core_clock_leaf_346`` (a wrong present driver) on run 006's database, in a
scratch folder, ended with::

   Error: eco.tcl, 217 eco: u_solver.op_b[2]/CLK is not driven by u_core_clock_leaf_343

Trials of the Vt step on run 006's database (func, setup margin 30 ps, hold
margin 20 ps, scratch folder, 4 threads) found two faults before the stage
ran: path objects used after the next timing query (a crash in
``PathExpanded``), and the hold step's order of flavours, which took LVT as
the slower of LVT and RVT and so made nine hold buffers faster (hold at FF
fell from +16.8 to +14.6 ps). Fixed, the trial made three setup swaps
(``u_solver._775_`` OR3, ``u_solver.u_fma._3944_`` XNOR2, ``u_solver._623_``
AND2, RVT to SLVT), setup +18.0 to +31.8 ps, and one hold swap, hold at FF
unchanged at +16.8 ps; a new session on the written database read the same
figures.

Detailed route
--------------

``make eco`` ran at commit 76fd5a6 in the build folder of run 006 (6
threads). The clock step moved the five pins and routed the four nets
globally in 191 s. The detailed route needed two sessions, 8,155 s in all:

* attempt 1: pin access 9 minutes, then 147 markers after the 0th
  iteration (M1 and M2 metal spacing for the most part, 27 minutes) and 121
  after the 1st (28 minutes); the 2nd stopped at its start with::

     [ERROR DRT-1231] Pin u_gram_engine.hold_real\[133\]/D does not have access point

  the pin on which run 006's trial had stopped. The stage took the wires
  off the 27 nets on that cell and its neighbours and began again.
* attempt 2: 204 markers after the 0th iteration (26 minutes), 120 after
  the 1st, 119 after the 2nd and none after the 3rd.

Both attempts spent most of their time in the first two iterations, which
sweep the whole die although few nets changed; the markers of the 0th
iteration (mostly M1 and M2 spacing) are far more than the changed nets can
explain, and their cause was not looked into. An eco's detailed route on
this block therefore costs about as much as the route stage's last
iterations.

Extracted with the flow's rules after the route (func mode), against run
006's routed database::

                                    run 006     run 007, before Vt swaps
   core_clk latest arrival, SS      359.4       322.5 ps
   core_clk mean / skew, SS         303.6/74.1  304.4 / 36.4 ps
   setup, SS (core_clk)             +18.0       -56.5 ps, 3 endpoints
   hold, FF (core_clk)              +16.8       +4.2 ps
   slew and capacitance misses      0           0

smp_clk and hclk are unchanged. The three setup misses are the moved solver
flops' D paths, now captured 55 ps earlier.

Vt swaps
--------

The func session swapped ten cells of the solver's control logic to SLVT
in four passes (worst setup -56.5, -42.3, -17.1, -10.1, then +10.4 ps)::

   u_solver._775_ OR3x1, u_solver._797_ OA21x2, u_solver._750_ OR3x1,
   u_solver._623_ AND2x2, u_solver._1349_ OA211x2, u_solver._766_ AND5x1,
   place6327 BUFx3 (LVT), u_solver._1352_ OA211x2, place6333 BUFx5 (LVT),
   u_solver._1599_ OR3x1                       (RVT unless named)

The one hold path under 10 ps, ``u_solver.op_a[3]`` to the scan input of
``u_solver.stage_b[0][6]`` (+4.2 ps at FF), runs through one RVT hold
buffer, so no swap could slow it; it is the flop that moved 40 ps earlier at
FF. The shift session found the same path and made no swap.

The shift and capture sessions made no swap: their only path under 10 ps is
the same scan link. Timed again after the last swap, on the eco's
extraction (ps)::

                 setup SS   hold SS   setup FF   hold FF
   func           +10.4      +29.0     +231.0      +4.2   (core_clk)
   shift         +165.4      +29.0     +421.0      +4.2   (scan_clk)
   capture        +10.4      +29.0     +231.0      +4.2   (core_clk)
   slew and capacitance misses 0 in every mode

Sign-off run
------------

The finish (fill, extraction, GDS) and the hand-off views ran with
``make -j4 finish handoff`` at commit 76fd5a6 in run 006's build folder,
then the four parts of ``make signoff`` side by side: ``signoff run
signoff/oeq.toml --record``, ``make netlist-checks``, ``make -k
check-targets check-targets-fails`` and ``make -k check-abstract
check-abstract-fails``.

The first sign-off run read::

   SIGNOFF FAIL oeq (not signed off): 27 passed; failed: clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
           fail pending/slew/*: nothing fails under the pending row oeq:clocks:slew/*: remove the row

The clock-pin slew at TT now passes (59.1 ps against 60), so the pending row
for it was stale; every other check passed, slack and electrical among
them. The row was removed, with the insertion row of the project's target
check, and sign-off ran again (``--out build/signoff/oeq_rerun``)::

   SIGNOFF PASS oeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This second run wrote runs/signoff.csv (``--record``).

Sign-off's figures (all timing figures rest on the fake macros'
typical-only views, so they are estimates)::

   setup slack       +10.4 ps (func and capture, SS)     hold slack  +4.2 ps (FF, every mode)
   power             102.4 mW at TT (81.2 mW macros)      IR drop     2.08% VDD, 1.82% VSS
   wire length       477,931 um, 660,874 vias             placed cells 67,787
   clock_slew_ps     59.1 (TT)                            port skew   83.0 ps (within budget)
   coverage          99.2% lines, 98.8% branches          mutants     86.7% / 75% control

The worst path of each mode and corner, from sign-off's timing reports::

   func     SS setup   +10.4 ps  u_solver.phase[0] -> u_solver.op_b[2]
   func     SS hold    +29.0 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]
   func     TT setup  +165.8 ps  coef_ready (input port) -> u_coef_stream.queue[0][16]
   func     TT hold    +13.2 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]
   func     FF setup  +232.2 ps  coef_ready (input port) -> u_coef_stream.queue[0][13]
   func     FF hold     +4.2 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]
   shift    SS setup  +165.4 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    SS hold    +21.8 ps  scan_in[5] (input port) -> u_band_extractor.u_mixer.product_sum_q[45]
   shift    TT setup  +330.1 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    TT hold    +11.9 ps  scan_in[5] (input port) -> u_band_extractor.u_mixer.product_sum_q[45]
   shift    FF setup  +421.0 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    FF hold     +4.2 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]
   capture  SS setup   +10.4 ps  u_solver.phase[0] -> u_solver.op_b[2]
   capture  SS hold    +29.0 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]
   capture  TT setup  +165.8 ps  coef_ready (input port) -> u_coef_stream.queue[0][16]
   capture  TT hold    +13.2 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]
   capture  FF setup  +232.2 ps  coef_ready (input port) -> u_coef_stream.queue[0][13]
   capture  FF hold     +4.2 ps  u_solver.op_a[3] -> u_solver.stage_b[0][6]

Project checks on the same layout
---------------------------------

Target check (``make check-targets``)::

   PASS insertion_core_clk: 322.5 ps at u_capture_writer.ref_wdata0[17]/CLK (mean 304.4 ps)
   PASS skew_core_clk_slow: 36.4 ps (286.1 to 322.5 ps)
   PASS skew_core_clk_fast: 26.5 ps (188.6 to 215.1 ps)
   PASS insertion_smp_clk: 234.4 ps; skew 28.8 ps (SS), 22.1 ps (FF)
   PASS skew_hclk: 45.7 ps (SS), 32.4 ps (FF)
   PASS sink_slew_*_typical: 59.1 ps at u_fifo_ref.write_gray[3]/CLK, 0 of 7543 pins over
   PASS slvt_share: 8.1% (5472 of 67787 standard cells)
   FAIL clock_slew_func_slow: 84.4 ps at u_core_clock_region_4/A, 4 of 9356 clock pins over (75.0 ps)
   FAIL clock_slew_func_fast: 84.6 ps at u_core_clock_region_4/A, 2 of 9356 clock pins over (75.0 ps)
   (the same two in shift and capture)
   INFO utilization: 58.2% of the L, 52.0% at the floorplan

A session on the final database and SPEF listed the clock-tree pins over 70
ps (late slew, either corner)::

   u_core_clock_region_4/A  84.6 ps  trunk net u_core_clock_trunk_1_net, driver at (102.3, 50.6) um, pin at (42.1, 111.6)
   u_core_clock_leaf_284/A  84.1 ps  net of clock gate u_solver._3409_ (ICGx5) at (227.7, 27.1), pin at (202.5, 31.2)
   u_core_clock_pad_7/A     75.9 ps  trunk net u_core_clock_trunk_1_net, pin at (72.8, 96.8)
   u_core_clock_leaf_287/A  75.2 ps  net of u_solver._3409_, pin at (239.4, 15.0)

These four were under the worst two of run 006 and were not touched by the
eco. The trunk net runs 121 um (Manhattan) from its driver to region_4, and
the gate's net drives six pins 25 to 30 um away from an ICGx5. Each needs a
new cell (a repeater on the trunk net, a second gate) and another detailed
route, about two hours on this block, which did not fit in this run. The
row stays in ``signoff/pending`` with these figures.

The test_mode and scan_en nets into the controllers' muxes read up to 173 ps
of slew in the same listing; they are data inputs of clock cells, held
constant in each mode, and the target check does not count them.

Both demonstrations of the target check rejected their lowered limits.
The netlist checks (controller at zero delay and with SDF at SS and FF,
xcheck, scan_shift over 16 chains and 7,503 flops) passed, with port to
root in functional mode of 62.3 / 64.2 / 57.6 ps at SS and 36.0 / 36.9 /
32.0 ps at FF as in run 006, and the five demonstrations rejected their
faulty netlists. The abstract check passed and rejected both bad
abstracts.

Power by group
--------------

``make power-report`` at commit 29f876a on run 007's layout (the workload's
activity recorded again on its netlist, 2,485 of 69,215 nets without a
toggle) gave 102.28 mW at TT and 99.75 mW at SS: core_clk 19.85 / 17.41 mW,
smp_clk 0.98 / 0.87, hclk 0.25 / 0.26, the rest 0.01 / 0.02, macros 41.19
from their views and 40.00 from the specification (estimates). Run 006's
layout gave 102.30 and 99.76 mW.

Run time
--------

On 6 back-end threads: clock step 3 minutes, detailed route 136 minutes (two
sessions), Vt swaps 3 x 3.5 minutes, reports 3 x 3.5 minutes, finish 4
minutes, hand-off views 4 minutes side by side, sign-off 26 minutes with
the project checks beside it (a second sign-off run took 28 minutes).
