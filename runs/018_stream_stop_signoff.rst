Run 018: the stream-stop repair and hresetn timed, signed off at 941.176 ps
===========================================================================

What ran
--------

A clean clone at dde6e8a, with ``build/`` linked to an empty folder, ran
``make -j4 finish handoff`` from 07:12 to about 10:19 (3 h 7 min) with no
interruption. The flow is that of the stage rules (runs/016) with core_clk
at the specification's 941.176 ps and a synthesis target of 941 ps. The
clone was then brought to 8271c6f, whose changes since dde6e8a are to the
bench's stream-end updates, the unit benches, the target check and the
documents, and ``make signoff SIGNOFF_FLAGS=--record`` ran there from
10:24. Every stage reported up to date, so sign-off read the layout of
dde6e8a.

Stage times: synthesis 176 s, floorplan 36 s, power grid 32 s, placement
1,095 s, tree 920 s, shift 268 s, global route and func repair 1,283 s,
shift and capture repairs 551 s, global-route shift report 198 s, detailed
route 3,685 s (0 markers after 11 iterations), extracted reports 610 s, eco
1,203 s (Vt swaps 661 s, reports 542 s, no routing), finish and GDS 276 s,
hand-off views 1,081 s of stage time (four at a time).

Cause and fix
-------------

An ABORT write or smp_rst_n in the stream step ended the update ABORTED on
hclk even when the actuator had already taken the beat with coef_last, so
the actuator held a whole set that STATUS called aborted. The sequencer's
stop branch came before its finished branch, and the core gave a cut
priority over the stream's done. In 0a7dbe2 the sequencer keeps the stream
request up and raises ``eng_stop``, the core stops the stream and answers
with ``eng_ack_cut``, and the update ends DONE or ABORTED on that answer.
core_rst_n still ends the update at once, ABORTED.

A review of the new handshake, by simulation with an injected split
capture, found that core_reset_in_h and smp_reset_in_h were sampled by
several hclk flops of the sequencer at once. A lost core_rst_n edge in the
stream step left the update BUSY for good (Design review, S1 to S3). In
dde6e8a each foreign reset passes one flop in the sequencer, and the core
acknowledges a done step only while its request is up.

hresetn had a hold false path and a 4 ns bound. It now has the AHB inputs'
2.2 ns input delay in every mode, and its core_clk copy is bounded to the
input delay plus one core_clk period. The target check gained a scan_en to
SE pin bound of two core_clk periods (68c7d51), and the bench's ``ahb`` run
ends with two stream-end updates that fail on the RTL before 0a7dbe2.

Sign-off
--------

The sign-off step of ``make signoff`` failed on two pending rows that the
1.2 GHz grade had left::

   FAIL  power   fail pending/period/core_clk: nothing fails under the pending row oeq:power:period/core_clk: remove the row
   FAIL  ir      fail pending/*: nothing fails under the pending row oeq:ir: remove the row
   SIGNOFF FAIL oeq (not signed off): 25 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rest of ``make signoff`` ran on and passed. ded7fd4 removed the rows
(``signoff/pending`` is its only change), and ``signoff run
signoff/oeq.toml --record`` at ded7fd4 gave::

   SIGNOFF PASS oeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup, SS, func and capture     +32.1 ps  u_solver.u_fma.s2_shift[0]/QN to u_solver.u_fma.result[2]/D
   setup, SS, shift               +233.3 ps  smp_rst_n to u_gram_engine.sample_count[6]/D
   hold, SS, every mode             +9.4 ps  u_gram_engine.lanes[3].u_lane.product_real[13]/QN to u_gram_engine.lanes[3].u_lane.sum_real[15]/SI
   hold, FF, every mode             +2.0 ps  u_capture_front.fifo_obs_write$_SDFF_PP0_/QN to u_fifo_obs.u_storage.u_macro/wen_in
   removal, FF, func               +26.9 ps  hresetn to u_hreset.first_stage/RESETN
   IR drop, VDD / VSS          2.09 / 1.83% at u_fifo_ref.u_storage.u_macro
   coverage, lines / branches  99.2 / 98.7%
   mutants, all / control      86.7 / 80.0% (26 of 30, 16 of 20)

The project's target check passed (``make check-targets``, part of ``make
signoff``)::

   PASS clock_slew_func_slow: 59.8 ps at clkbuf_regs_0_/A, 0 of 9746 clock pins over
   PASS clock_slew_func_fast: 60.7 ps at clkbuf_regs_0_/A, 0 of 9746 clock pins over
   PASS sink_slew_func_typical: 43.4 ps at u_fifo_obs.write_binary[5]/CLK, 0 of 7551 register and SRAM clock pins over
   PASS scan_enable_slow: 1875.4 ps at u_solver.u_fma.s2_magnitude[72]/SE, 0 of 7564 SE pins over, 2 tied low
   PASS insertion_core_clk: 340.3 ps at u_core_control.step_frequency[7]/CLK (mean 315.4 ps, 6538 registers, 12 SRAMs)
   PASS insertion_smp_clk: 220.6 ps at u_fifo_obs.u_storage.u_macro/wclk (mean 211.5 ps, 439 registers, 2 SRAMs)
   PASS slvt_share: 10.6% (5880 of 55427 standard cells)
   INFO utilization: 56.1% of the L (21512 of 38361 um2), 52.1% at the floorplan, no limit on the growth

Its three demonstrations (an insertion limit of 100 ps, a clock-path slew
limit of 40 ps, a scan_en bound of 10 ps) failed it, and the netlist and
abstract checks passed with their demonstrations rejected.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 014 (release 1.1)
     - run 018
   * - setup, func and capture, SS / TT / FF
     - +31.6 / +180.3 / +242.3 ps
     - +32.1 / +177.7 / +241.6 ps
   * - setup, shift, SS / TT / FF
     - +53.5 / +279.1 / +405.8 ps
     - +233.3 / +403.9 / +495.9 ps
   * - hold, every mode, SS / TT / FF
     - +16.0 / +9.6 / +2.5 ps (func and capture)
     - +9.4 / +7.3 / +2.0 ps
   * - standard cells at synthesis, final
     - 50,070, 55,143
     - 50,131, 55,427
   * - hold buffers (``make hold-census``)
     - 1,855 and one eco delay cell
     - 2,097
   * - SLVT share
     - 9.9%
     - 10.6%
   * - standard-cell area, routed utilization of the L
     - 8,131 um2, 55.9%
     - 8,187 um2, 56.1%
   * - wire length
     - 426,820 um
     - 429,520 um
   * - power at TT: core_clk, smp_clk, hclk, macros, total
     - 19.46, 0.98, 0.25, 41.18, 101.88 mW
     - 20.30, 0.98, 0.25, 41.18, 102.72 mW
   * - power at SS: core_clk, smp_clk, hclk, macros, total
     - 17.11, 0.87, 0.27, 41.18, 99.44 mW
     - 17.96, 0.87, 0.27, 41.18, 100.29 mW
   * - IR drop, VDD / VSS
     - 2.08 / 1.82%
     - 2.09 / 1.83%
   * - insertion at SS: core_clk, smp_clk
     - 327.0, 233.3 ps
     - 340.3, 220.6 ps
   * - skew SS / FF: core_clk, smp_clk, hclk
     - 36.7 / 27.9, 30.6 / 25.0, 43.8 / 30.5 ps
     - 51.4 / 39.2, 22.4 / 20.3, 43.0 / 30.1 ps
   * - clock-path slew, SS / FF
     - 70.0 / 57.9 ps
     - 59.8 / 60.7 ps
   * - register clock-pin slew, TT
     - 57.9 ps
     - 43.4 ps
   * - scan_en to SE pins, SS
     - not measured
     - 1,875.4 ps (bound 1,882.4 ps)
   * - eco stage
     - clock pin moves, a port buffer and a detailed route (5,517 s)
     - 3 Vt swaps, no routing (1,203 s)

The power figures are ``make power-report`` with the workload's activity,
and every figure rests on the fake SRAMs' typical-only views, so each is an
estimate. The rise of core_clk's insertion and skew and of the hold buffers
follows the tree stage's rules for macros (runs/016, and the gate cloning of
runs/017): 11 clock gates were cloned because their leaves lay across a
macro, and the tree has 409 leaf buffers. The cloning had been seen only at
the tree stage before this run, and the routed tree now has no clock-tree
pin over 60.7 ps.
The tree stage inserted 1,320 hold buffers and shift 647, against 1,172 and
586 in run 014. The worst shift path moved from ``u_ahb_slave.hrdata[28]/D``
to ``u_gram_engine.sample_count[6]/D``.

Failed or unchecked
-------------------

* The first sign-off attempt failed, as above, on pending rows; no design
  change was made between the two attempts.
* The lock item did not apply in the clone's folder, which holds no lock
  to compare. ``signoff run --only lock`` passed later at 26c1a6c in the
  working checkout (3 of 3 items).
* No single ``make signoff`` ran from an empty folder at one commit. The
  layout, at dde6e8a, and the sign-off, at 8271c6f and ded7fd4, share
  every stage input.
* The scan_en margin is 7.0 ps.
* The eco left 34 func paths under its 10 ps hold margin, worst +2.0 ps.
* Mutants 2, 7, 19 and 27 of all modules and 95, 101, 103 and 105 of the
  control draw survive. 103 lies in the sequencer's request raise for the
  capture step, which dde6e8a changed. The verification notes argue for
  each that no port can show it, and no tool proved any equivalent.
* ``make hold-census`` ran afterwards on the same build folder. The
  setup diagnosis and ``make bench-extra`` did not run on this layout.
