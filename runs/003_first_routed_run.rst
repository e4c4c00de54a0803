Run 003: first routed layout and the first full sign-off run
============================================================

The back-end stages (``flow/cts.tcl``, ``route.tcl``, ``finish.tcl``) took a
placement of the RTL as it stood at commit b00a547 through the clock tree,
global and detailed routing, fill and GDS. The placement was copied aside
before the later RTL changes (85f2d63, 38e94ba), so this layout is older than
the RTL and the synthesized netlist at the head of main. ``signoff run
signoff/oeq.toml --out build/so_full`` then ran every check on it.

Flow figures
------------

From ``build/oeq/6_final_timing.rpt`` and ``6_final_clock.rpt`` (flow's own
extraction)::

   corner check  clock          wns_ps       tns_ps  failing
   slow   setup  core_clk         11.3          0.0        0
   slow   hold   core_clk         29.1          0.0        0
   fast   hold   core_clk          1.7          0.0        0

   clock     sinks       count     mean      min      max     skew
   core_clk  register     6437    362.1    329.5    408.2     78.7
   smp_clk   register      437    240.3    205.5    253.2     47.7
   hclk      register      561    227.7    209.8    256.7     46.9

Global routing ended with no overflowing gcell. Detailed routing went from
15,091 markers after the first pass to none after the seventh, in 31 minutes
on 8 threads. Utilization of the L grew from 52.0% to 57.9% with the tree,
hold buffers and repair (``flow/checks/targets_check.tcl``).

Sign-off
--------

Every check in ``build/so_full``, from the sign-off command's own lines:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it said
   * - lock, design, bench, coverage, size, placement, lvs, power, parasitics, corners, gatesim, macros, routing
     - PASS
     -
   * - slack
     - FAIL
     - func passes at SS, TT and FF. Shift: hold -106.6 ps at SS, 181 endpoints (functional-domain flops that share scan_clk, such as ``u_fifo_obs.write_gray[4]`` to its synchronizer); setup -72.3 ps from core_rst_n to ``u_ahb_slave.hrdata[26]`` in shift and capture; capture hold -14 ps on one scan_in path
   * - electrical
     - FAIL
     - slew at 116 pins at SS, worst 0.75 ns at ``u_coef_stream._298_/A1`` (limit 0.32 ns)
   * - ir
     - FAIL
     - VDD 3.53% (24.7 mV, limit 2.5%), fed over the 13 M9 pin shapes; VSS not in one piece
   * - grid
     - FAIL
     - 1,001 VSS pins cut off, all in the bottom row (``PHY_EDGE_ROW_0_*``, ``FILLER_0_*``)
   * - structure
     - FAIL
     - two scan lockup latches and htrans[0] not listed under ``[[allow]]``; two SI pins left undriven by the stitch (``u_gram_engine.first_stage[2].SI``, ``u_gram_engine.sum_first.SI``)
   * - crossings
     - FAIL
     - 572 functional crossings have no ``[[crossing]]`` entry yet
   * - equiv
     - FAIL
     - 254 registers differ, all in the extractor's mixer and decimator, because the layout predates the enable added to them in 85f2d63

Diagnosis and next fixes
------------------------

* Rebuild from the head of main, so that the layout, the synthesized netlist
  and the RTL agree. This removes the equiv misses.
* Repair hold in the shift mode too, since flops of different functional
  domains meet on scan_clk there, and bound the reset port paths in shift
  and capture as in func.
* Run repair_design after routing (the slew misses sit on one net in
  coef_stream) and add decap or denser straps where VDD drops most, near the
  core_clk leaf buffers at the west end of the elbow.
* Connect the bottom row's VSS rail, list the lockup latches and htrans[0]
  with their reasons, stitch the two missing SI pins, and list the crossings
  from the drafts in ``build/so_full/crossings/unlisted.toml``.
* core_clk insertion (408 ps) and fast-corner skew (82.9 ps) stay open.

The remaining checks of the same run:

* sdc, exceptions and goals pass; frozen, antenna, rebuilt, levels and
  faults are not applicable.
* drc fails on 102 V1 corner-to-corner spacing markers (rule V1.S.3).
* clocks fails because the controllers' 5 window flops sit on the raw clock
  ports with no tree between, and one register clock pin has 78.3 ps of slew
  at the typical corner (limit 60 ps).
* constrained fails on the two undriven SI pins.
* rtl fails on 1,697 registers and 34 macro inputs, for the same reason as
  equiv: the layout is older than the RTL.
* record has no row in ``runs/signoff.csv``, since no run on a current
  layout has been recorded.

The verdict was SIGNOFF FAIL with 17 checks passed.
