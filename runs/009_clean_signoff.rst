Run 009: clean rebuild with the delay buffers moved and the notch edges kept clear
==================================================================================

Run 009 is one ``make -j4 signoff SIGNOFF_FLAGS=--record`` from a clean
clone of main at commit c2dd1e8, with an empty build folder under
``/var/cache``: synthesis to GDS, the hand-off views, the sign-off command
and the project's checks. It carries two fixes for what run 008 (runs/008)
left: the delay buffers on one region net and the marker at the notch's
edge.

Diagnosis and changes
---------------------

Delay buffers. A session on run 008's global-route database (func, global
route estimates, SS) read ``u_core_clock_region_10_net``: a BUFx24 at
(225.3, 62.8) um with 36.8 ps at its output, eleven BUFx4f loads (8.3 fF)
spread from (168.7, 93.8) to (241.9, 31.5) um, and 39.9 fF of wire, mostly
on M4. The slew at the loads ran from 55.9 ps near the driver to 99.4 ps at
the far ones, so the wire, not the load of the pins, made it. Each delay
buffer stood at the input that it delays, so the region driver's net
reached every branch unit as before. Commit c2dd1e8 places each delay
buffer halfway between the driver of its input's net and that input; it
then halves the wire that the driver sees, and drives the other half itself
to one input.

Notch edge. A session on run 008's global-route database read the guides of
``u_band_extractor.obs_rdata3[111]``: an M6 guide from x = 127.7 to 196.1
um in the gcell row from y = 96.90 to 97.47 um, which crosses the notch's
lower edge at y = 97.20 um, and an M5 guide down from it at x = 195.5 um.
The gcells are 0.57 um from the origin (checked in the database), so the
row and the column of gcells along the notch's two edges lie partly in the
notch, and the global router counted the in-die part as routing room. The
marker (an M5 wire end 69 nm below the edge) lay in that row. Three ways of
keeping the global router out of those gcells were tried in sessions on run
008's tree database (``5_1_shift.odb``), each a global route of about three
minutes, counting the guides on M4 to M7 in the edge gcells away from the
ports:

==========================================================  ==========================
global route                                                guides in the edge gcells
==========================================================  ==========================
as run 008                                                  37
region adjustment 1.0 on M4 to M7, strips 0.1, 0.3, 0.6 um  37 (no change)
region adjustment 1.0 on the whole edge gcells              37 (no change)
grid origin moved onto the notch (-0.108, -0.270) um        0 in the notch, but the
                                                            database keeps its grid at
                                                            the origin, which the
                                                            detailed router reads
obstruction on M4 to M7 of the in-die part of the gcells    7, all at ports or cells
==========================================================  ==========================

Commit c2dd1e8 takes the last: the route stage obstructs M4 to M7 in the
in-die part of the edge gcells (0.300 um along the lower edge east of x =
177.08 um, 0.462 um along the west edge north of y = 112.14 um), 2 um clear
of the edges' ports, and checks after global routing that the router's
gcell grid starts at the origin with a pitch of 0.57 um
(``ROUTE_GCELL_SIZE``). That check was seen to fail on a bad input: with
``ROUTE_GCELL_SIZE`` = 0.56 the session stopped with "the gcell grid in X
starts at 0 with a pitch of 570 dbu, not at 0 with 560". M2 and M3 stay
free under the strips, so the cells of the rows beside the edges keep their
pin access.

Both changes were tried first on a scratch build from run 008's placement
(``make shift`` and the route stage's global-route steps, stopped before
detailed routing). The clean run then reproduced that scratch build's
``5_1_shift.odb`` byte for byte, so the figures below for the tree stage and
global route hold for both.

Synthesis and placement
-----------------------

Synthesis (125 s), floorplan (22 s), grid (20 s) and placement (867 s) gave
``1_synth.v``, ``scan_chains.txt`` and ``4_place.odb`` equal byte for byte to
run 008's (and so to run 006's).

Tree stage
----------

The tree stage (1,261 s) at the slow corner, from each clock port (ps)::

                          run 008                 run 009
   core_clk  all     330.1 / 307.4 / 343.7   323.9 / 303.7 / 341.2   (mean / min / max)
   core_clk  skew           36.3                    37.5
   smp_clk, hclk     unchanged (227.0 / 243.4, 209.2 / 238.6)
   worst register clock-pin slew   72.9            72.9

Balance rounds at the branch level put in 91, 92 and 60 delay buffers (run
008: 96, 77, 62). Setup at SS +30.4 ps and hold at FF +18.8 ps after the
stage's repair (run 008: +30.2 / +15.3), with 12,515 hold buffers and 1,521
more in the shift stage (run 008: 12,818 and 1,609).

Global route
------------

``route_global`` (1,548 s) with 0 overflowing gcells and 592,991 um of wire
(run 008: 586,417). At global-route estimates (ps)::

                                              run 008    run 009
   setup SS, func, after the func repair       +5.7       +14.2
   hold FF, func, after the func repair        +22.1      +22.7
   setup SS, func, after the last repair       +6.0       +30.1
   hold FF, func, after the last repair        +25.0      +25.0
   setup SS, capture, after the last repair    +6.0       +30.1
   slew and capacitance misses (flow's count)   0          0

A session on the global-route database (func, global-route estimates, SS)
listed the core_clk tree's inputs with the most slew::

   u_core_clock_leaf_284/A     67.8 ps   (run 008: 64.3; on the ICGx8DC u_solver._3409_)
   u_core_clock_trunk_1/A      62.9      (root net, as before)
   u_core_clock_leaf_287/A     57.5
   every other tree input      56.1 or less; no delay buffer among the first twenty

Two controller inputs that carry no clock arrival
(``u_core_clock_controller.u_mux.u_select_inverter/A`` 116.0 ps and
``u_core_clock_controller._7_/A`` 94.0 ps, the test-mode select) head the
list as in run 008.

The flow's slew count and the clock-path limit
----------------------------------------------

The route stage's reports counted no slew miss on run 007 while the
project's target check found four clock-tree pins over the SDC's 75 ps. A
session on run 008's global-route database (func, global-route estimates)
shows why: ``u_core_clock_pad_131/A`` reads 99.4 ps and is in the clock
network (``sta::is_clock`` 1), yet ``sta::max_slew_violation_count`` is 0,
``report_check_types -max_slew -violators`` lists nothing, and the verbose
report's worst pin is checked against the library's 320 ps. OpenSTA in this
OpenROAD does not apply ``set_max_transition -clock_path`` in these checks,
so the repairs after the tree do not hold the tree to it either. The target
check reads the slew of every clock-tree pin itself and stays the measure.

Detailed route
--------------

The route stage's detailed route on 14 threads ran its 64 iterations in
80 min 44 s (run 008: 5,953 s)::

   iteration    0       1      2     3    4    7   11   from 15
   markers   17,865   2,758  2,106   69   18    4    2     1
   minutes     15.5    17.5    6.8  3.5  0.5  2.2  0.2   seconds each, two
                                                          "guides tiles" ones 4.8 and 15.3

The one marker left is again an M5 metal spacing at the notch's lower edge,
at (169.488, 97.131) to (169.512, 97.200) um, between a wire of
``u_band_extractor.obs_rdata2[106]`` and the notch's obstruction, a wire end
69 nm below the edge, between the ports coef_data[49] (x = 169.296 to
169.320 um) and coef_data[50] (169.680 to 169.704 um). The net's guides run
on M6 from x = 153.9 to 176.7 um in the gcell row from y = 96.90 to 97.47
um: west of x = 177.08 um, where this run's strip began, since it left out
the port row and 2 um on each side. The cause is the one of run 008; the
strip did not reach far enough.

The route stage then began its first DRC round (the router again over the
whole die). After 13 of its iterations (about 20 minutes) the marker stood
as before, and the stage was stopped, about 3 h 8 min after the run began.

Second route: strips over the whole edges
-----------------------------------------

Commit f362ae6 makes the strips cover both notch edges over their whole
length, with a window through every obstructed layer at each of the 69
ports, 0.05 um wider than the port on each side, and sets
``ROUTE_DRC_ROUNDS`` to 0, since rounds moved no stubborn marker in runs 008
and 009. A global route on run 009's tree database (about three minutes, no
pin access), against the route stage's own global route with the first
strips, counting guides on M4 to M7 in the edge gcells::

                                          first strips   whole edges with windows
   guides in the lower edge's gcell row        195                25
   guides in the west edge's gcell column      281                63
   of them longer than one gcell along the edge 14                 2 (M4, 1.14 um)

The clone was brought to f362ae6 with ``git pull`` and ``make -j4 signoff
SIGNOFF_FLAGS=--record`` started again in it. Synthesis to the shift stage
were up to date by their content hashes (no input of theirs changed), so
the route stage started again from the same ``5_1_shift.odb``.

The second ``route_global`` (1,591 s) had 0 overflowing gcells and 583,385
um of wire, and the pin access step found every port in its window. At
global-route estimates: setup at SS +7.6 ps after the func repair and +30.0
ps in func after the last repair, hold at FF +25.0 ps (shift 213 s, capture
318 s, shift report 208 s).

Second detailed route
---------------------

The second detailed route (14 threads, from about 17:55) went::

   iteration    0       1      2     3    4    5 to 9   10 to 16   17   20 to 22
   markers   17,561   3,071  2,289   233  161    157    153 to 144   177   137, 136

At iteration 22 the 136 markers were metal spacing: 74 on M5, 61 on M4 and
1 on M3. The lower edge has 37 ports on M5 and the west edge 32 on M4, so
the markers are about two at each port: the ports' windows, 0.05 um wider
than the port on each side, leave too little room for the router's access
to the port against the window's walls. A check of the design rules
(``drt::check_drc``) over the lower edge's ports (x = 165 to 172 um) on the
global-route database, before any wire, found no marker, so the markers come
with the access wires and vias, not with the ports and strips alone. Commit
0cdcd2c makes the finish take the strips out before the final views, since
they are not layout and sign-off's router check reads the final database's
obstructions; whether the wires at the ports then pass that check was not
reached.

The optimization iterations on about 140 markers took from 0.5 to 6.7
minutes each, and longer as they went (iterations 20 to 22: 6.4, 6.7 and 6.0
minutes), so the 42 iterations left would have taken hours, and the
extraction, the eco, the finish, the hand-off views and the sign-off parts
about 85 minutes more, past the end of the session. The run was stopped in
its 23rd iteration, about 5 h 23 min after it began. It gives no routed
figure.

What the run showed
-------------------

* The delay buffers halfway to their inputs remove run 008's region-net
  slew at global route: the worst core_clk tree input reads 67.8 ps
  (``u_core_clock_leaf_284/A``, on the ICGx8DC), against 99.4 ps, and the
  tree stage's figures barely move (mean 323.9 ps, latest 341.2 ps, skew
  37.5 ps at SS).
* The global router's guides across the notch's edges are the cause of the
  stubborn marker: it came back in the gap that the first strips left, under
  an M6 guide along the edge's gcell row.
* Strips over the whole edges with narrow port windows keep the router out
  of those gcells but leave about two markers at each port. Next: leave the
  ports' own layer free along the port rows (M5 on the lower edge, M4 on the
  west edge, both across the edge) and obstruct the layers that run along
  the edge there (M4 and M6 on the lower edge, M5 and M7 on the west edge),
  so that a port is reached on its own layer with no wall beside it and no
  guide runs along the edge; or windows as wide as the via landings at a
  port need. Either is to be judged by a detailed route before a full run,
  as is the finish's removal of the strips, which no run has reached yet.
* Without DRC rounds, markers that the iterations do not clear still cost
  every one of the 64 iterations; a lower ``ROUTE_END_ITERATION`` for
  markers that no longer fall would save that time.

Run time (14 back-end threads, 4 for the front end): synthesis 125 s,
floorplan 22 s, grid 20 s, placement 867 s, tree 1,261 s, shift 244 s;
first route: global route and its repairs 1,548 + 215 + 288 + 149 s,
detailed route 4,844 s and 13 iterations of a DRC round; second route:
1,591 + 213 + 318 + 208 s, detailed route stopped after 22 iterations.
