Run 010: clean rebuild with the notch strips off the ports' layers, and two eco fixes
====================================================================================

Run 010 is one ``make -j4 signoff SIGNOFF_FLAGS=--record`` from a clean
clone of main at commit 377e13e, with an empty build folder under
``/var/cache``, started at 20:22. It was stopped twice in the eco stage and
brought forward with ``git pull``; each time ``make -j4 signoff
SIGNOFF_FLAGS=--record`` started again in the same clone and build folder,
and every stage whose inputs had not changed was up to date by its content
hash:

=====  =========  ==========================================================
pass   commit     started again from, and why it stopped
=====  =========  ==========================================================
1      377e13e    synthesis; stopped in the eco's reports, since the
                  extracted route had five slew misses that the eco did not
                  repair
2      feace99    eco (its scripts changed); ran to the end: SIGNOFF PASS,
                  the project's target check failed on one clock-path pin
3      611d969    eco (its scripts and settings changed); see below
=====  =========  ==========================================================

Changes
-------

Notch strips (377e13e). Run 009's second route, with strips on M4 to M7 over
both notch edges and a 0.05 um window at each port, stood at 136 markers
after 22 iterations: 74 on M5, 61 on M4 and 1 on M3, about two for each port
on its own layer (37 ports on M5 along the lower edge, 32 on M4 along the
west edge). Each edge now leaves its ports' layer free and keeps the strips
and windows on the other three: M4, M6 and M7 along the lower edge, M5, M6
and M7 along the west edge (71 pieces, 213 obstructions). No upper layer
that runs along an edge is free there. The stage stops if an edge's ports
use every layer of ``ROUTE_NOTCH_LAYERS`` (seen to stop with
``ROUTE_NOTCH_LAYERS`` = M5, "the ports of the lower edge use every layer").

Slew repair in the eco (feace99). After the Vt swaps for setup and hold,
each pin over its slew limit takes its net's driver to the next faster
flavour, kept if hold through the driver at FF stays inside the 10 ps
margin. The violators are read from ``report_check_types -max_slew
-violators``; a line of another form stops the stage (seen to stop on a
report line with a word appended).

Port buffer in the eco (611d969). A buffer of the tree stage's port buffer
cell (BUFx24, SLVT) beside the hclk port on the routed database, in the
nearest row gap that is 0.2 um clear of every cell, so that no placed cell
moves; the port's net and the new net lose their wires, are routed again
globally and then in detail by the eco's detailed route.

Synthesis to global route
-------------------------

Synthesis (142 s), floorplan (34 s), grid (32 s), placement (1,100 s), tree
(1,376 s) and shift (251 s) gave ``1_synth.v``, ``4_place.odb`` and
``5_1_shift.odb`` equal byte for byte to run 009's; the tree stage's figures
are run 009's (core_clk mean / min / max 323.9 / 303.7 / 341.2 ps, skew
37.5 ps at SS; 12,515 hold buffers and 1,521 in the shift stage).

``route_global`` (1,621 s): the strips as above, 0 overflowing gcells,
583,385 um of wire, the pin access step without error. At global-route
estimates setup at SS was -79.5 ps before the func repair, +7.6 ps after
it and +30.0 ps in func and capture after the last repair; hold at FF +25.0
ps. A session on the global-route database counted the guides on M4 to M7
in the gcells along the notch's edges: 16 in the lower edge's row and 62 in
the west edge's column, none longer than one gcell along the edge (run 009,
whole-edge strips with windows: 25 and 63, two longer).

A scratch copy of run 009's build folder ran the same route steps ahead of
the clean run; its detailed route began with the same 17,423 markers and
was stopped after iteration 0 so that two detailed routes would not share
the machine's memory (about 27 GB each at peak).

Detailed route
--------------

The detailed route (14 threads) ended after 11 iterations with no marker, in
48 min 55 s::

   iteration    0       1      2     3    4    5    6 to 9    10
   markers   17,423   2,940  2,080   91   18   18      3        0
   minutes     16.0    16.3    8.3  3.4  1.1  0.1  3.0, then under 0.4 each

475,564 um of wire and 660,748 vias. The route stage took 3,627 s in all.

Extracted route (pass 1)
------------------------

At the extraction of the route stage (ps)::

                 setup SS   hold SS   setup FF   hold FF
   func           +25.8      +38.1     +240.6     +19.5   (core_clk)
   shift         +146.8      +38.1     +407.3     +16.2   (scan_clk)
   capture        +25.8      +38.1     +240.6     +19.5   (core_clk)

Five input pins on one net were over the slow corner's 320 ps slew limit,
by up to 1.57 ps: ``u_solver.u_fma._2570_/C`` (321.57 ps), ``place8012/A``,
``u_solver.u_fma._2527_/C``, ``u_solver.u_fma._2159_/B`` and
``u_solver.u_fma._2122_/A1``, all on ``net8013``, which a BUFx5 (LVT),
``place8013``, drives to 66 pins. The eco of pass 1 made no Vt swap (every
mode's slack was above its 10 ps margin) and left the five, which sign-off's
electrical check counts; the run was stopped in the eco's reports. A trial
session of the new slew repair on the eco's database took ``place8013`` to
SLVT and left no pin over its limit.

The routed clock arrivals at SS (the eco's reports, func)::

   core_clk  mean 309.1, min 292.8, max 340.0, skew 47.2 ps (6,545 sinks)
   smp_clk   mean 220.6, min 206.2, max 234.5, skew 28.4 ps
   hclk      mean 204.2, min 188.8, max 234.8, skew 45.9 ps

Pass 2 (feace99)
----------------

The eco started again from its first step (its scripts had changed). The
slew repair in func mode took ``place8013`` from BUFx5 LVT to SLVT and left
no pin over its limit; shift and capture had none. No other Vt swap was
made. The finish took out 213 strip obstructions and kept the notch's 30.

Sign-off (``signoff run signoff/oeq.toml --record``, 1,852 s)::

   SIGNOFF PASS oeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup slack +25.8 ps and hold slack +11.1 ps in its figures. The
project's target check failed on one pin::

   FAIL clock_slew_func_slow: 78.7 ps at u_hclk_mux.u_cell/B1, 1 of 9400 clock pins over (75.0 ps)
   (the same in shift and capture; 54.5 ps at FF)

and passed every other item: insertion 340.0 ps on core_clk (mean 309.1)
and 234.5 ps on smp_clk; skew core_clk 47.2 / 33.8 ps, smp_clk 28.4 / 21.7
ps, hclk 45.9 / 32.0 ps at SS / FF; register and SRAM clock-pin slew at TT
59.3 ps; SLVT 8.4% (5,683 of 67,696 cells). The core_clk tree, the fifth
attempt's subject, has no pin over 75 ps. The netlist checks, the abstract
check and every demonstration passed or rejected as they must.

The pin over the limit is the hclk mux's functional input. The hclk port
enters at x = 2.0 um on the south edge and the mux stands at (76.3, 0.54)
um, so the SDC's driving cell at the port (BUFx4, RVT) drives 74 um of wire
and the mux's pin; the tree stage buffers the core_clk and smp_clk ports,
but not hclk. A trial of the eco's clock step on the route stage's database
put the buffer at (0.972, 0.270) um, 0.35 um from the port, and the
placement check found nothing.

Pass 3 (611d969)
----------------

The eco started again from its first step. The clock step put
``u_hclk_port_buffer`` (BUFx24, SLVT) at (0.972, 0.270) um, 0.348 um from
the hclk port, moved the mux's input onto its output net and routed the two
nets again globally (274 s). The eco's detailed route (14 threads) went over
the whole die again: 105 markers after iteration 0, then 101, 101 and 0,
in 26 min 28 s (the step 2,220 s with extraction); 475,568 um of wire and
660,781 vias. The slew repair in func mode again took ``place8013`` to SLVT
and left no pin over its limit; no other Vt swap was made. At the eco's
extraction (ps)::

                 setup SS   hold SS   setup FF   hold FF
   func           +25.7      +38.2     +240.6     +19.5   (core_clk)
   shift         +146.7      +38.2     +407.2     +15.8   (scan_clk)
   capture        +25.7      +38.2     +240.6     +19.5   (core_clk)
   slew and capacitance misses 0 in every mode

The finish took out 213 strip obstructions and kept the notch's 30.

Sign-off
--------

``make -j4 signoff`` ended with status 0: sign-off, the netlist checks, the
target check and the abstract check passed, and every demonstration
rejected its faulty input. Sign-off (``--record``, which wrote
runs/signoff.csv)::

   SIGNOFF PASS oeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (all timing and power figures rest on the fake macros'
typical-only views, so they are estimates)::

   setup slack       +25.7 ps (func and capture, SS)     hold slack  +10.6 ps (shift, FF)
   power             102.5 mW at TT                       IR drop     2.08% VDD (14.6 mV), 1.82% VSS
   wire length       475,569 um                           cell area   8,995 um2
   coverage          99.2% lines, 98.8% branches          mutants     86.7% / 75% control
   update cycles     137,351

The worst path of each mode and corner, from sign-off's timing reports::

   func     SS setup   +25.7 ps  u_solver.op_b[30] -> u_solver.u_fma.add_x[13]
   func     SS hold    +38.2 ps  u_fifo_ref.read_binary[3] -> u_gram_engine.ref_word[33]
   func     TT setup  +182.3 ps  coef_ready (input port) -> u_coef_stream.queue[0][8]
   func     TT hold    +29.4 ps  u_fifo_ref.read_binary[3] -> u_gram_engine.ref_word[33]
   func     FF setup  +242.3 ps  coef_ready (input port) -> u_coef_stream.queue[0][9]
   func     FF hold    +17.5 ps  u_capture_front.fifo_ref_data[3] -> u_fifo_ref.u_storage.u_macro
   shift    SS setup  +146.7 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    SS hold    +32.6 ps  scan_in[1] (input port) -> u_capture_writer.obs_word_first[4]
   shift    TT setup  +314.8 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    TT hold    +20.2 ps  scan_in[1] (input port) -> u_capture_writer.obs_word_first[4]
   shift    FF setup  +407.2 ps  smp_rst_n (input port) -> u_ahb_slave.hrdata[14]
   shift    FF hold    +10.6 ps  scan_in[1] (input port) -> u_capture_writer.obs_word_first[4]
   capture  SS setup   +25.7 ps  u_solver.op_b[30] -> u_solver.u_fma.add_x[13]
   capture  SS hold    +38.2 ps  u_fifo_ref.read_binary[3] -> u_gram_engine.ref_word[33]
   capture  TT setup  +182.3 ps  coef_ready (input port) -> u_coef_stream.queue[0][8]
   capture  TT hold    +29.4 ps  u_fifo_ref.read_binary[3] -> u_gram_engine.ref_word[33]
   capture  FF setup  +242.3 ps  coef_ready (input port) -> u_coef_stream.queue[0][9]
   capture  FF hold    +17.5 ps  u_capture_front.fifo_ref_data[3] -> u_fifo_ref.u_storage.u_macro

Target check (``make check-targets``)::

   PASS clock_slew_*_slow: 72.8 ps at u_fifo_ref.write_gray[3]/CLK, 0 of 9402 clock pins over (75.0 ps), func, shift and capture
   PASS clock_slew_*_fast: 54.5 ps at clkbuf_leaf_7_smp_clock_regs/A, 0 of 9402 clock pins over
   PASS sink_slew_*_typical: 59.3 ps at u_fifo_ref.write_gray[3]/CLK, 0 of 7543 register and SRAM clock pins over
   PASS insertion_core_clk: 340.9 ps at u_band_ram1.u_macro/clk (mean 310.0 ps, 6533 registers, 12 SRAMs)
   PASS skew_core_clk_slow: 46.9 ps (294.0 to 340.9 ps)
   PASS skew_core_clk_fast: 33.9 ps (189.1 to 222.9 ps)
   PASS insertion_smp_clk: 234.5 ps at u_fifo_ref.u_storage.u_macro/wclk (mean 220.6 ps, 439 registers, 2 SRAMs)
   PASS skew_smp_clk_slow: 28.4 ps (206.2 to 234.5 ps)
   PASS skew_smp_clk_fast: 21.7 ps (136.7 to 158.5 ps)
   INFO insertion_hclk: 235.8 ps at u_sequencer.shadow_frequency1[12]/CLK (mean 205.2 ps, 561 registers), no limit
   PASS skew_hclk_slow: 45.9 ps (189.9 to 235.8 ps)
   PASS skew_hclk_fast: 32.0 ps (127.2 to 159.2 ps)
   PASS slvt_share: 8.4% (5684 of 67697 standard cells)
   INFO utilization: 58.2% of the L (22320 of 38361 um2), 52.0% at the floorplan

The netlist checks passed: controller at zero delay, xcheck (1,277 core_clk
and 300 hclk cycles), scan chain trace and scan_shift (16 chains, 7,503
flops), and the controller with SDF (the roots' fan-in) at SS and FF, port
to root in functional mode 62.4 / 64.2 / 61.1 ps (core, smp, hclk) at SS and
36.0 / 36.9 / 38.6 ps at FF. The abstract check passed (300 pins, the L of
38,360.592 um2, nothing in the notch) and rejected the moved pin and the
obstruction in the notch. Sign-off's mutant check lists survivor 2
(rtl/solver.sv:309, ``port_queue[d].addr == target_addr`` stuck at 0), as
in earlier runs; 26 of 30 and 15 of 20 control mutants are caught.

``make layout-picture`` (doc/images/oeq_layout.png) and ``make
power-report`` ran afterwards in the same clone at 611d969 on the final
database: 102.43 mW at TT and 99.91 mW at SS, core_clk 20.00 / 17.57 mW,
smp_clk 0.98 / 0.87, hclk 0.25 / 0.27, macros 41.19 from their views plus
the specification's 40.00 (estimates).

What the run showed
-------------------

* Leaving each edge's port layer free cleared the ports' markers: the
  detailed route ended with none after 11 iterations (run 009: 136 at
  iteration 22 with windows on every layer).
* The fifth attempt at the core_clk tree (delay buffers halfway to their
  inputs, second trunk repeaters, ICGx8DC over five or six leaves) holds
  every clock-tree pin under the SDC's 75 ps once routed: 72.8 ps worst at
  SS, where run 007 had 84.4 ps. The pending row for clock-path slew is
  removed.
* The route stage's repair at global route with a 25% slew margin still left
  five pins on one net 1.6 ps over 320 ps once extracted; the eco's Vt swap
  on the net's driver clears them without touching the layout.
* The eco's detailed route, once any net changes, goes over the whole die
  (26 min on 14 threads here), so a port buffer costs about as much as a
  clock pin move did in run 007.
* Hold at FF is +10.6 ps (shift, scan_in[1]), against +4.2 ps on run 007.

Run time (14 back-end threads, 4 for the front end): synthesis 142 s,
floorplan 34 s, grid 32 s, placement 1,100 s, tree 1,376 s, shift 251 s,
global route and its repairs 1,621 + 177 + 238 + 179 s, detailed route
stage 3,627 s, extracted reports 139 + 152 s; pass 3: eco 274 + 2,220 +
170 + 189 + 226 + 160 + 169 + 221 s, finish 199 s, GDS 17 s, hand-off views
136 to 189 s side by side, the sign-off parts about 33 minutes side by side.
The three passes together ran from 20:22 to about 02:05, with passes 1 and 2
stopped or ended in the eco and its sign-off as described above.
