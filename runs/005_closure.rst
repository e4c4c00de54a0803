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
