Run 020: the foreign-reset mend laid out and signed off at 941.176 ps
=====================================================================

What ran
--------

A clean clone at 1164cff, with ``build/`` linked to an empty folder, ran
``make -j4 signoff SIGNOFF_FLAGS=--record`` from 06:56 to 08:37 (1 h 41 min)
with no interruption and nothing else on the machine. It is one
``make signoff`` at one commit: the whole flow from synthesis, the sign-off
command, the netlist checks, the target check, the foreign reset check and
the abstract check, each with its failing-input demonstration. It ended with
exit status 0. The RTL is that of 3eb841e (runs/019 gives its cause), and
the flow differs from run 019's by 1164cff, which gives the root and port
clock nets the clock type in the tree stage. ``make layout-picture``,
``make power-report`` and ``make hold-census`` ran afterwards on the same
build folder.

Stage times: synthesis 72 s, floorplan 16 s, power grid 13 s, placement
456 s, tree 409 s, shift 105 s, global route and func repair 536 s, shift
and capture repairs 252 s, global-route shift report 85 s, detailed route
1,521 s (0 markers after 16 iterations), extracted reports 288 s, eco Vt
swaps 292 s and reports 297 s (no routing), finish and GDS 135 s, hand-off
views 451 s of stage time.

The fix of run 019's clock-path slew
------------------------------------

After 1164cff the global router kept the core_clk root net to the clock
layers. Read off ``5_2_global_shift.odb``, its guides are 61.6 um on M5,
48.5 um on M6 and 26.2 um on M4, with 2.9 um on each of M1 to M3 at the
pins; the hclk root net has 85.5 um on M4 and 30.2 um on M5. Global route
had 0 gcells of overflow and +27.6 ps of setup after its repair. The worst
clock-tree pin is now clkbuf_regs_0_/A on the hclk tree, at 73.9 ps at the
fast corner, 1.1 ps inside the limit; u_core_clock_trunk_1/A no longer
leads.

Sign-off
--------

``signoff run signoff/oeq.toml --record`` inside ``make signoff``::

   SIGNOFF PASS oeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup, SS, func and capture     +25.0 ps  u_solver.u_fma.add_x[9]/QN to u_solver.u_fma.s2_shift[1]/D
   setup, SS, shift               +215.9 ps  smp_rst_n to u_fifo_obs.full$_SDFF_PP0_/D
   hold, SS, every mode            +14.5 ps  scan_in[3] to u_band_extractor.u_mixer.product_sum_q[0]/SI (shift)
   hold, FF, func and capture       +0.9 ps  u_capture_front.fifo_ref_data[39]/QN to u_fifo_ref.u_storage.u_macro/wdata_in[39]
   hold, FF, shift                  +0.7 ps  scan_in[3] to u_band_extractor.u_mixer.product_sum_q[0]/SI
   removal, FF, func               +18.6 ps  hresetn to u_hreset.first_stage/RESETN
   IR drop, VDD / VSS          2.08 / 1.82% at u_fifo_ref.u_storage.u_macro
   coverage, lines / branches  99.1 / 98.6% (2,269 of 2,290, 1,010 of 1,024)
   mutants, all / control      86.7 / 80.0% (26 of 30, 16 of 20)
   power, workload, TT         102.4 mW

Excepted endpoints fell from 15,547 (run 018) to 11,349: the core control's
many readers of h_reset_in_core and smp_reset_in_core, each an endpoint of
the crossing's exception, became one flop each.

The project's target check passed::

   PASS clock_slew_func_slow: 73.4 ps at clkbuf_regs_0_/A, 0 of 9698 clock pins over
   PASS clock_slew_func_fast: 73.9 ps at clkbuf_regs_0_/A, 0 of 9698 clock pins over
   PASS sink_slew_func_typical: 43.4 ps at u_fifo_obs.u_read_pointer_sync.first_stage[2]/CLK, 0 of 7553 register and SRAM clock pins over
   PASS scan_enable_slow: 1741.0 ps at u_solver.u_fma.add_x[38]/SE, 0 of 7562 SE pins over, 2 tied low
   PASS insertion_core_clk: 334.0 ps at u_solve_ram0.u_macro/clk (mean 312.1 ps, 6540 registers, 12 SRAMs)
   PASS skew_core_clk_slow: 40.0 ps (294.0 to 334.0 ps)
   PASS skew_core_clk_fast: 31.7 ps (189.8 to 221.5 ps)
   PASS insertion_smp_clk: 223.0 ps at u_fifo_obs.u_read_pointer_sync.first_stage[2]/CLK (mean 214.0 ps, 439 registers, 2 SRAMs)
   PASS skew_smp_clk_slow: 31.1 ps (191.9 to 223.0 ps)
   PASS skew_smp_clk_fast: 27.8 ps (126.7 to 154.5 ps)
   INFO insertion_hclk: 244.7 ps at u_sequencer.arm_coarse_delay[8]/CLK (mean 217.4 ps, 564 registers, 0 SRAMs), no limit
   PASS skew_hclk_slow: 43.3 ps (201.3 to 244.7 ps)
   PASS skew_hclk_fast: 29.6 ps (139.1 to 168.6 ps)
   PASS slvt_share: 10.9% (6027 of 55289 standard cells)
   INFO utilization: 56.1% of the L (21507 of 38361 um2), 52.1% at the floorplan, no limit on the growth

(shift and capture gave the same clock figures as func). Its three
demonstrations failed it. The foreign reset check passed with each of the
five foreign copies read by at most one flop, and rejected the RTL of
dde6e8a (48 readers of core_reset_in_h). The netlist checks passed, with
16 chains of 469 and 470 flops (7,513 in all), and the abstract check
passed; each rejected its faulty input.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (dde6e8a)
     - run 020
   * - setup, func and capture, SS / TT / FF
     - +32.1 / +177.7 / +241.6 ps
     - +25.0 / +168.0 / +234.9 ps
   * - setup, shift, SS / TT / FF
     - +233.3 / +403.9 / +495.9 ps
     - +215.9 / +392.3 / +491.7 ps
   * - hold, every mode, SS / TT / FF
     - +9.4 / +7.3 / +2.0 ps
     - +14.5 / +6.9 / +0.7 ps
   * - standard cells at synthesis, final
     - 50,131, 55,427
     - 50,124, 55,289
   * - hold buffers (``make hold-census``): all, tree, shift
     - 2,097, 1,320, 647
     - 1,912, 1,237, 599
   * - power at TT: core_clk, smp_clk, hclk, macros, total
     - 20.30, 0.98, 0.25, 41.18, 102.72 mW
     - 19.87, 1.00, 0.26, 41.19, 102.33 mW
   * - power at SS: core_clk, smp_clk, hclk, macros, total
     - 17.96, 0.87, 0.27, 41.18, 100.29 mW
     - 17.58, 0.89, 0.27, 41.19, 99.93 mW
   * - SLVT share
     - 10.6%
     - 10.9%
   * - standard-cell area, routed utilization of the L
     - 8,187 um2, 56.1%
     - 8,182 um2, 56.1%
   * - wire length
     - 429,520 um
     - 429,322 um
   * - IR drop, VDD / VSS
     - 2.09 / 1.83%
     - 2.08 / 1.82%
   * - insertion at SS: core_clk, smp_clk
     - 340.3, 220.6 ps
     - 334.0, 223.0 ps
   * - skew SS / FF: core_clk, smp_clk, hclk
     - 51.4 / 39.2, 22.4 / 20.3, 43.0 / 30.1 ps
     - 40.0 / 31.7, 31.1 / 27.8, 43.3 / 29.6 ps
   * - clock-path slew, SS / FF
     - 59.8 / 60.7 ps
     - 73.4 / 73.9 ps
   * - register clock-pin slew, TT
     - 43.4 ps
     - 43.4 ps
   * - scan_en to SE pins, SS
     - 1,875.4 ps (bound 1,882.4 ps)
     - 1,741.0 ps
   * - eco stage
     - 3 Vt swaps, no routing (1,203 s)
     - 3 Vt swaps, no routing (589 s)

The power figures are ``make power-report`` with the workload's activity
(the macros' rows add the specification's 40.00 mW), and every timing and
power figure rests on the fake SRAMs' typical-only views, so each is an
estimate.

Failed or unchecked
-------------------

* The lock item did not apply in the clone's folder, which holds no lock
  to compare. ``signoff run --only lock`` ran in the working checkout at the
  head (see the README).
* Hold at FF is +0.7 ps in shift (a scan_in port to a scan input) and
  +0.9 ps in func, on the reference FIFO macro's write data, which a Vt swap
  cannot mend. The eco left 40 func paths under its 10 ps hold margin.
* The worst clock-path slew, 73.9 ps at clkbuf_regs_0_/A on the hclk tree,
  is 1.1 ps inside the 75 ps limit; run 018 read 60.7 ps there.
* Mutants 2, 7, 19 and 27 of all modules and 95, 101, 103 and 105 of the
  control draw survive, as in run 018. The verification notes argue for
  each that no port can show it, and no tool proved any equivalent.
* The setup diagnosis and ``make bench-extra`` did not run on this layout.
