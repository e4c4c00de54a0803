Run 005: closure rebuild
========================

Run 004 left fourteen misses. Three of them needed a new netlist (the rtl
check, the four-state check and the test-mode reset path), so every fix that
could be justified went into one rebuild from synthesis. This record gives
the cause and the fix of each class, with the runs that decided them.

Final netlist against the RTL
-----------------------------

Run 004's rtl check failed with 1,697 of 7,198 registers and 34 RAM inputs
different, while equiv and gatesim passed. Its ``points.txt`` listed the
decimator's history as unmatched on both sides, under different indices::

   unmatched registers u_band_extractor.u_decimator.history[1][0]
   only in the final netlist: u_band_extractor.u_decimator.history[0][100]

The RTL declares ``history [1:15]`` of 32 bits, and the netlist held four
words of 128 bits. A small Yosys run on ``decimator.sv`` alone showed the
step::

   Consolidating read ports of memory decimator.history by address:
   Widening base width of memory history in module decimator by factor 4.

``memory_share`` joined the constant-address ports of the shift register
into wide ones, so its flops lost their RTL names. Mapping every array to
flops with ``memory -nowiden`` ahead of the coarse step gave the RTL's
indices. On a trial netlist (synthesis and floorplan, compared with
``signoff run --only rtl`` in a scratch folder) the differences fell to
1,600 registers, and the notes named the state machines::

   note: 15 registers of the final netlist have no partner: u_band_extractor.state[2],
   u_core_control.eng_state[3], u_core_control.eng_state[4], ...

Yosys had recoded them, and a random start state of the recoded flops has
no RTL equivalent. With ``synth -nofsm`` the trial gave 266 differing
registers, no RAM input, and::

   note: 21 registers of the RTL have no partner: u_solver.op_queue[25],
   u_solver.op_queue[38], u_solver.op_queue[51], u_solver.port_queue[28], ...
   note: every difference comes through those registers

Dropping ``opt -full``'s SAT-based removal of flops that are constant from
reset changed nothing (266 again), which ruled that candidate out. Replaying
the synthesis step by step on ``solver.sv`` showed that ``opt_merge`` joined
flops of the solver's port and operation queues whose next states are equal
(the valid and write bits of a write entry, and entries loaded from one
operand), first in the coarse ``opt -full`` and again after ``techmap``. The
joined flop kept one RTL name, and the check wants a flop for each RTL
register. A ``keep`` attribute on every flop ahead of the coarse step stops
the merges. The trial then passed::

   PASS  rtl          6 of 6 items passed, 112 s

at a cost of 322 cells (50,060 in all) and 113 flops. The file list, the
defines and LANES were the same in ``design.json`` and ``flow/synth.tcl``
throughout, so that candidate was not the cause.

Four-state check
----------------

The output register of ``coef_stream`` loaded the queue head's flags even
when the queue was empty, and reset leaves the queue's entries unknown. The
flags are now qualified with ``head_valid``. On the new synthesized netlist
the check passes and its failing-input demonstration is still rejected::

   1277 core_clk and 300 hclk cycles checked
   PASS xcheck_tb

Test-mode reset path
--------------------

In shift and capture mode the reset synchronizers pass the raw resets, so
``core_rst_n`` reaches the D inputs of the AHB response registers through
the register file's window-denied logic (``core_reset_in_h`` feeds
``window_denied`` and ``access_error``). Those registers run on scan_clk in
test mode, and the tester changes the resets only outside the capture
windows. The path serves the test of that logic, so it stays, and the test
modes bound it by the capturing clock's period (10 ns) instead of core_clk's
941 ps.

core_clk tree
-------------

Runs 003 and 004 varied the settings of the tree builder, and every variant
ended at 361 ps or later at the tree stage. The third attempt lays the
core_clk tree out by script (``flow/cts.tcl``, plan section Clock trees).
The pin moved from x = 79.5 um to 121.5 um on the south edge, below the
centroid of the 6,437 register and 12 SRAM clock pins of run 004's placement
(x = 124.8 um, y = 63.3 um). Four layouts of the top level were compared on
run 004's placement with the pin moved, at the tree stage with placement
parasitics (arrivals at all register and SRAM clock pins, SS, ps):

.. list-table::
   :header-rows: 1

   * - tree
     - mean
     - earliest
     - latest
     - skew
   * - run 004, after the stage's repair
     - 326.2
     - 269.1
     - 367.4
     - 98.3
   * - e1: four region drivers, the tree builder below their taps
     - 285.2
     - 231.0
     - 342.3
     - 111.3
   * - e2: own leaf and branch levels, four regions, branches of ten leaves
     - 349.6
     - 267.3
     - 448.3
     - 181.0
   * - e3: e2 with the large gates at the trunk as ICGx5
     - 304.3
     - 285.2
     - 318.1
     - 32.9
   * - e4: eight regions, three trunk repeaters, branches of six leaves
     - 297.8
     - 287.0
     - 310.3
     - 23.3

In e1 the tree builder put two or three levels under each tap and its wire
repair buffered the trunk again. In e2 one clock gate over 312 flops in two
clumps 100 um apart drove 21 leaves at 457 ps of slew. In e3 the trunk's far
ends reached 156 ps. e4 kept every tree pin within 75 ps at SS and went into
the flow (commit c8e3d8a), with ``set_max_transition -clock_path 75`` in the
SDC. At FF its skew was 24.1 ps, against 79.3 ps for run 004's tree.

On the placement of this run, from ``5_cts_clock.rpt`` after the stage's
repair::

   clock     sinks       count     mean      min      max     skew
   core_clk  all          6545    285.8    276.5    298.7     22.2
   smp_clk   all           441    227.0    211.8    243.4     31.6
   hclk      all           561    209.2    194.9    238.6     43.8
   Worst clock-pin slew (ps): 72.9

Hold repair at the tree stage met 8,936 endpoints with 12,081 buffers, against
4,616 and 8,016 in run 004. The hold margin rose from 15 to 25 ps in the same
rebuild, so the share of the tree in that rise is not known.

Margin
------

Run 004 closed setup at +4.3 ps on the solver's FMA, whose worst path ran
through RVT and LVT cells at slews up to 127 ps (``add_x[1]`` to
``s2_zero``). Setup repair now aims 30 ps past zero at every stage, so that
it spends Vt swaps and upsizing on those paths, and hold repair aims 25 ps
past zero, because fast hold came out 10 ps below the 15 ps margin once
extracted in run 004.

Rebuild
-------

The rebuild ran from synthesis in a separate checkout at c8e3d8a (tree and
earlier stages) and c59da7d (no change to the route stage), with 6 threads
for the back end, on a machine shared with the trials below. Its figures::

   synthesis      50,060 cells, 19,691 um2 with macros
   floorplan      the frozen outline, utilization 0.5194
   placement      core_clk +18.9 ps at SS (placement parasitics)
   tree stage     core_clk setup +21.4 ps SS, hold +15.3 ps FF; 47% design utilization
   global route   0 overflowing gcells, 578,137 um of wire;
                  core_clk setup -31.6 ps SS, hold +15.8 ps FF before repair
                  (run 004: -93.7 ps and -13.4 ps)

Repair on the global route inserted 99 buffers for setup and 238 hold
buffers. Detailed routing then met far more violations than in run 004 and
converged slowly::

   [INFO DRT-0199]   Number of violations = 18680.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 3542.    (1st)
   [INFO DRT-0199]   Number of violations = 2705.    (2nd)
   [INFO DRT-0199]   Number of violations = 298.     (4th)
   [INFO DRT-0199]   Number of violations = 206.     (20th)
   [INFO DRT-0199]   Number of violations = 161.     (34th, at the end of the session)

The count stayed between 160 and 280 from the 5th iteration on. Where the
violations lie and of which kind was not read, since the router writes its
marker report only at the end of the stage. The new tree's trunk and region
nets carry a rule of double width and spacing, and the tree stage added
4,000 more hold buffers than in run 004. Both are candidates to rule in or
out on the marker report. The stage had not ended when this record was
written, so run 005 has no extracted timing, eco, finish or sign-off run.

Netlist checks on the tree stage's database
-------------------------------------------

With no routed layout, sign-off's netlist checks ran on the tree stage's
database (``5_1_shift.odb``) in a scratch configuration. The first attempt
stopped in every netlist check::

   ERROR: Cannot add cell `\u_core_clock_branch_0_0' because a signal with the
   same name was already created

The designed tree gave each buffer's output net the buffer's own name, which
a Verilog netlist cannot hold. The nets now take a suffix of their own
(``flow/cts.tcl``, commit 314c0f7). On a copy of the database with the 686
nets renamed the same way::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  rtl          6 of 6 items passed

The project's netlist checks passed on the same netlist: scan shift through
16 chains of 7,503 flops, and controller pulses and the four-state check on
the synthesized netlist, each with its failing-input demonstration rejected.

Repairs tried on run 004's databases
------------------------------------

The route and eco stages were rewritten in sessions, one mode each, and
tested on copies of run 004's databases, since run 005 had not reached them.

Route stage, up to global route on run 004's ``5_1_shift.odb``. Run 004's
pins over the slew limit had up to 1.28 times their global-route slew once
extracted, and their nets 1.2 times the load, so slew and capacitance are
repaired with margins of 25% and 20%. The resizer skips nets held by case
analysis, which had left the scan_en and test_mode nets unrepaired, so the
case analysis is lifted for that repair. Hold repair on global-route
parasitics routed each new buffer as it went and had not ended after 45
minutes, so the new nets are estimated by placement and routed together at
the end. Before and after the last repair, at global route:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slew misses at SS
     - 130
     - 0 in every mode
   * - setup at SS (func / shift / capture)
     - -148.4 ps (func)
     - +28.7 / +37.2 / +28.7 ps
   * - hold at FF (func / shift / capture)
     - -6.6 ps (func)
     - +18.3 / +25.0 / +25.0 ps

Detailed routing of this version has not run.

Eco stage, end to end through make on run 004's ``5_2_route.odb`` and SPEF.
The first detailed-route session stopped as in run 004::

   [ERROR DRT-1231] Pin u_solver.read_data\[0\]/SE does not have access point

so the nets on that cell and its neighbours were unrouted and a second
session routed them with no marker. Extracted afterwards:

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - after the eco
   * - slew misses at SS
     - 64 (flow), 37 (sign-off)
     - 0
   * - setup at SS, func / shift / capture
     - +4.3 ps / -15.1 / -15.1 ps (sign-off)
     - +26.0 / +62.1 / +26.0 ps
   * - hold at FF, func / shift / capture
     - +4.4 / +4.4 / -4.2 ps
     - +7.0 ps in each mode
   * - router markers
     - 0
     - 0

The shift and capture setup before the eco were judged against the earlier
SDC. The eco took about 110 minutes on 4 threads, 20 of them in the session
that DRT-1231 stopped. Its cause is not known: it hits the same pin each
time, with no change within 1 um. Sign-off did not run on this result.

What is still open
------------------

* Detailed routing of run 005, and everything after it: extraction, the eco,
  the finish, the hand-off views and a full sign-off run.
* The route stage's new version beyond global route.
* Every figure that the pending list names for the routed layout.

Run 006 continues from this placement with the trunk rule changed, and
records the routed result and the sign-off run.
