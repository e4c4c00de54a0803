Run 008: clean rebuild with the tree fixes at the tree stage
=============================================================

Run 008 is one ``make -j4 signoff SIGNOFF_FLAGS=--record`` from a clean
clone of main at commit 016a810, with an empty build folder: synthesis to
GDS, the hand-off views, the sign-off command and the project's checks. It
takes run 007's eco into the tree stage and adds two tree fixes for the
clock-path slew that run 007 missed, so that the block is routed once.

Changes
-------

Read from run 006's databases (tree stage with placement estimates, global
route with its estimates, and the route stage's extraction; func mode, late
slew at SS, ps), the two nets of run 007's clock-path slew misses::

                                       tree    global route   extracted
   u_core_clock_trunk_1 (BUFx24) at (102.3, 50.6) um
     u_core_clock_region_4/A  121 um   105.0      120.5          84.3
     u_core_clock_pad_7/A      75 um    94.1      109.4          75.9
     u_core_clock_pad_8/A      92 um    89.9      104.1          73.0
     u_core_clock_pad_9/A      52 um    80.8       93.4          64.7
     u_core_clock_pad_6/A      23 um    52.6       61.0          41.8
   u_solver._3409_ (ICGx5) at (227.7, 27.1) um
     u_core_clock_leaf_284/A   29 um    55.7       85.2          84.2
     u_core_clock_leaf_287/A   24 um    55.7       77.0          75.2

(distances Manhattan, from the driver). The trunk net was over the limit
from the tree stage on; the tree stage's report gave only the register
clock pins' worst slew (72.9 ps), so it did not show. The gate's net was
under the limit at the tree stage, where the wires are estimated on M5, and
over it once routed on the lower layers.

Commit 016a810 changes the tree stage and the eco:

* a unit more than 70 um (``CTS_TRUNK_REACH``) from its trunk repeater is
  fed through a second repeater halfway to the centroid of such units;
* a clock gate over more than four leaf buffers becomes an ICGx8DC
  (``CTS_GATE_XL_LEAVES``, ``CTS_CLOCK_GATE_XL``) rather than an ICGx5;
* run 007's five clock pin moves (``CTS_CLOCK_MOVES``) are made once the
  core_clk tree is laid out, each checked against its present driver, so
  that hold repair and routing see them; ``ECO_CLOCK_MOVES`` is empty, and
  an eco without moves keeps the route stage's detailed route and runs the
  extraction, Vt swaps and reports only;
* the back end runs on 14 threads (6 before), and the four parts of
  ``make signoff`` run side by side.

Synthesis and placement
-----------------------

Synthesis (127 s), floorplan, grid and placement (797 s, 4 threads) gave
files equal byte for byte to run 006's (``1_synth.v``, ``scan_chains.txt``,
``4_place.odb``), so the tree stage started from run 006's placement.

Tree stage
----------

The tree stage (1,434 s) added ``u_core_clock_trunk_4`` at (87.8, 82.1) um
for three units beyond 70 um of ``u_core_clock_trunk_1`` (region_4 among
them), ``trunk_5`` and ``trunk_6`` for one unit each of ``trunk_2`` and
``trunk_3``, turned ``u_solver._3409_`` into an ICGx8DC, and made the five
named moves, each on its named present driver. At the slow corner, from
each clock port, against run 006's tree stage (ps)::

                          run 006                 run 008
   core_clk  all     322.6 / 305.7 / 334.4   330.1 / 307.4 / 343.7   (mean / min / max)
   core_clk  skew           28.8                    36.3
   smp_clk, hclk     unchanged (227.0 / 243.4, 209.2 / 238.6)
   worst register clock-pin slew   72.9            72.9

The second trunk level puts about 10 ps on the latest groups, and the delay
buffers follow (96 against 88 in the first balance round at the branch
level). Setup at SS +30.2 ps and hold at FF +15.3 ps after the stage's
repair, with 12,818 hold buffers and 1,609 more in the shift stage (run 006:
+13.7 / +17.1 ps, 12,527 and 1,455).

A session on the tree stage's database, placement estimates, SS, listed the
clock-tree inputs with the most slew: ``u_core_clock_trunk_1/A`` 77.3 ps (on
the root net, which did not change), then delay buffers up to 69.2 ps. On
run 006's tree, ``u_core_clock_region_4/A`` had read 105.0 ps there.

Global route
------------

``route_global`` (1,253 s) with 0 overflowing gcells and 586,417 um of wire.
After the repairs in each mode, at global-route estimates (ps)::

                            run 006    run 008
   setup SS, func           +28.4      +5.7
   setup SS, capture        +30.0      +6.0
   hold FF, func            +25.0      +22.1

A session on the global-route database (capture, global-route estimates)
listed the clock-tree inputs with the most slew at SS::

   u_core_clock_pad_131/A ... pad_132/A   97.4 to 99.4 ps   (four pins)
   u_core_clock_pad_142/A, pad_143/A      92.7, 83.8
   u_core_clock_pad_214/A, pad_138/A      78.9, 78.6
   u_core_clock_leaf_284/A                64.3    (run 006: 85.2)
   u_core_clock_region_4/A                under 58.8 (run 006: 120.5)

The delay buffers are all on ``u_core_clock_region_10_net``: region_10's
eleven branch units all arrive early and each got a BUFx4f in front, so the
BUFx24 drives eleven inputs spread over its region. On run 006 the global
route read 120.5 ps where the extraction read 84.3 (trunk) and 85.2 where
it read 84.2 (gate net), so whether these pins stay under 75 ps once routed
is read from the extraction below. Detailed routing had already started
when this was read.

Detailed route
--------------

The route stage's detailed route on 14 threads (6 for run 006) ran its 64
iterations in 5,953 s (cpu 13 h 36 min), against 7,870 s for run 006's
eleven on 6 threads::

   iteration    0       1      2      3     4     6    11 to 64
   markers   17,685   2,926  1,941   106    16     3       1
   minutes     15.6    20.0    9.8    4.5   1.0   2.4    under 1 each, the optimization ones up to 7

The one marker left is a metal spacing on M5 at (190.080, 97.131) to
(190.104, 97.200) um, between a wire of ``u_band_extractor.obs_rdata3[111]``
and the obstructions that the router puts outside the die, at the notch's
lower edge (y = 97.200 um): a wire end 69 nm below the edge. No iteration
from the 11th to the 64th moved it. The stage then starts the router again
(``ROUTE_DRC_ROUNDS``, up to two rounds), which sweeps the whole die.

State of the run
----------------

The first DRC round ran the router again over the whole die: its 0th
iteration ended with two markers after about 12 minutes, and its 64
iterations (about 60 minutes) ended with the same one marker, at the same
place and between the same shapes. The stage then began the second round,
which would have taken about as long again, and the extracted timing, the
eco's Vt swaps, the finish, the hand-off views and the sign-off parts would
have needed about 75 minutes more; that did not fit in the session, so the
run was stopped there (about 4 hours 10 minutes after it began). It gives no
routed figure: clock-path slew, insertion, skew, setup and hold of the new
tree are known only at the tree stage and at global route (above). Run 007
stays the layout of record.

What the run showed:

* The clean rebuild reproduces run 006's synthesis and placement exactly,
  and the five named clock pin moves found their present drivers on the
  rebuilt tree.
* At global route, the two nets of run 007's clock-path slew misses are
  well under the limit (region_4/A under 58.8 ps, leaf_284/A 64.3 ps, where
  run 006's global route read 120.5 and 85.2). The new worst pins are the
  eleven delay buffers on ``u_core_clock_region_10_net`` (up to 99.4 ps at
  global route), which are a risk for the routed limit; the balance step
  puts a delay buffer in front of each early branch unit, and a region
  driver whose units are all early then drives eleven small buffers spread
  over its region. Grouping such delay buffers under one would remove the
  fan-out, and is not in this run.
* Setup at global route fell from +28.4 to +5.7 ps (func), with the latest
  groups about 10 ps later at the tree stage; the limiting paths were not
  read. The eco's Vt step is there to take routed misses, as in run 007.
* A detailed route on 14 threads takes about 100 minutes for this block,
  but a stubborn marker next to the die's inner edge costs a DRC round,
  which starts the router again over the whole die. A strip of routing
  obstruction just inside the notch's edges, or a ``detailed_route`` limited
  to the marker's region, would avoid that; neither is in this run.

Run time (14 back-end threads, 4 for the front end): synthesis 127 s,
floorplan 33 s, grid 26 s, placement 797 s, tree 1,434 s, shift 240 s,
global route and its repairs 1,253 + 177 + 206 + 162 s, detailed route
5,953 s for the first 64 iterations and about 3,600 s for the first DRC
round.
