Runs 021 and 022: M4 end-to-end spacing at the west ports
=========================================================

What ran
--------

Run 021: a clean clone at 9323bb8 (the stage inputs of run 020), with
``build/`` linked to an empty folder, ran ``make -j4 gds`` from 15:59 to
17:19. Its route stage ended with no marker after 16 iterations and its eco
reports give +25.0 ps of setup at SS and +0.9 ps of hold at FF, the figures
of run 020. ``signoff run signoff/oeq.toml --only drc --seed 15`` then ran
on its GDS with its own output folder.

Run 022: a clean clone at f8aedf5 ran ``make -j4 signoff
SIGNOFF_FLAGS=--record`` from 17:33 to 19:48 (2 h 15 min). Its ``build/``
started as a copy of run 021's folder, so synthesis and the libraries were
up to date by content and every stage from the floorplan on ran again. A
second ``signoff run --only drc --seed 15`` ran beside it on its GDS, so
placement (605 s) and detailed routing (1,749 s) took longer than in run 020.
``make layout-picture``, ``make power-report`` and ``make hold-census`` ran
afterwards on the same build folder.

The fault
---------

Sign-off's drc item on run 021's GDS, with the draw of seed 15::

   FAIL  drc          3 of 4 items passed, 364 s
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (0.24, 4.86) in oeq,
                (0.25, 4.86) in oeq, (0.24, 19.45) in oeq and 3 more; stock blocks have none
           note: the deck ran on 98 of the die's 486 windows; --seed draws others

Run 020's drc item, on the default draw, passed: its windows held none of
these places. Read off the GDS, each marker lies
between the inner end of a west port (M4, x = 0 to 0.240 um) and an M4 pad
from x = 0.248 um on the same track, 8 nm away. The pad belongs to the via
stack (``VIA_VIA45_1_2_58_58`` over ``VIA_VIA34_1_2_58_52``) that joins a
VDD rail to the first M5 strap, which spans x = 0.24 to 0.36 um. A port whose
track meets a VDD rail's y faces such a pad over 24 nm or 12 nm of its
width. Both shapes are in place before routing, and the detailed router
does not move either of them. Sign-off's routing item passed on run 020
with the gaps in place.

The metal gap check (``make check-metal-gaps``, new at f8aedf5) read the
whole of run 021's GDS::

   FAIL M4: 8.00 nm along x at (0.24,4.848;0.248,4.872)
   FAIL M4: 8.00 nm along x at (0.24,19.44;0.248,19.452)
   FAIL M4: 8.00 nm along x at (0.24,24.828;0.248,24.84)
   FAIL M4: 8.00 nm along x at (0.24,39.408;0.248,39.432)
   FAIL M4: 8.00 nm along x at (0.24,125.808;0.248,125.832)
   FAIL M4: 8.00 nm along x at (0.24,145.788;0.248,145.8)
   PASS M5: no gap under 40 nm along y among 9177 merged shapes
   PASS M6: no gap under 40 nm along x among 3366 merged shapes
   PASS M7: no gap under 40 nm along y among 171 merged shapes

These are ref_data[5], ref_data[24], ref_data[31] and three more ports on
the west edge. The kit's deck, run by hand on a cut of the west strip (x
below 11 um), marked the same five places in that cut and no other M4.S.2.
On small test layouts it also marked facing edges that overlap by 1 to
24 nm and steps of 6 nm in L-shaped polygons, so no gap that the deck
misses at a short edge was found; the check measures the whole die, which
sign-off's sampled windows do not.

The fix
-------

61f6d80 makes the west ports 0.192 um long, one M4 track pitch short of the
first M5 strap's west edge, derived from ``PDN_M5_OFFSET`` and the new
``PDN_M5_WIDTH``, which the grid and the pin placement now share. The
closest pad is then 56 nm from a port's end. Ports on the other edges stay
0.24 um long, and the notch ports are unchanged.

Sign-off of run 022
-------------------

``signoff run signoff/oeq.toml --record`` inside ``make signoff``::

   SIGNOFF PASS oeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup, SS, func and capture     +29.7 ps  u_solver.u_fma.add_x[5]/QN to u_solver.u_fma.s2_zero/D
   setup, SS, shift               +190.0 ps  smp_rst_n to u_fifo_obs.full$_SDFF_PP0_/D
   hold, SS, every mode            +12.9 ps  u_band_extractor.u_nco.phase[30]/QN to u_gram_engine.lanes[3].u_lane.sum_real[21]/SI
   hold, FF, every mode             +4.0 ps  u_capture_front.fifo_ref_data[33]/QN to u_fifo_ref.u_storage.u_macro/wdata_in[33]
   IR drop, VDD / VSS          2.09 / 1.82% at u_fifo_ref.u_storage.u_macro
   coverage, lines / branches  99.1 / 98.6% (2,269 of 2,290, 1,010 of 1,024)
   mutants, all / control      86.7 / 80.0% (26 of 30, 16 of 20)
   power, workload, TT         102.6 mW

The drc item ran on the default draw of 98 windows and passed. The extra
run with seed 15 on run 022's GDS passed too (3 of 3 items, 845 s). The
project's checks in ``make signoff`` all passed, and each failing-input
demonstration failed as it must. The metal gap check::

   PASS M4: no gap under 40 nm along x among 61507 merged shapes
   PASS M5: no gap under 40 nm along y among 9140 merged shapes
   PASS M6: no gap under 40 nm along x among 3317 merged shapes
   PASS M7: no gap under 40 nm along y among 218 merged shapes

and its demonstration, with boxes planted 39.75 nm from a west port and
from a south port::

   FAIL M4: 39.75 nm along x at (-0.03975,1.02;0,1.032)
   FAIL M5: 39.75 nm along y at (1.98,-0.03975;1.992,0)

The target check::

   PASS clock_slew_func_slow: 68.8 ps at clkbuf_leaf_14_smp_clock_regs/A, 0 of 9762 clock pins over
   PASS clock_slew_func_fast: 68.3 ps at clkbuf_regs_0_/A, 0 of 9762 clock pins over
   PASS sink_slew_func_typical: 38.8 ps at u_fifo_obs.write_binary[0]/CLK, 0 of 7553 register and SRAM clock pins over
   PASS scan_enable_slow: 1624.1 ps at u_solver.u_fma.add_y[36]/SE, 0 of 7563 SE pins over, 2 tied low
   PASS insertion_core_clk: 332.2 ps at u_gram_engine.lanes[0].u_lane.real_rows[39]/CLK (mean 314.0 ps, 6540 registers, 12 SRAMs)
   PASS skew_core_clk_slow: 39.9 ps (292.3 to 332.2 ps)
   PASS skew_core_clk_fast: 33.5 ps (187.9 to 221.4 ps)
   PASS insertion_smp_clk: 221.7 ps at u_capture_front.ref_data_q[1]/CLK (mean 215.5 ps, 439 registers, 2 SRAMs)
   PASS skew_smp_clk_slow: 26.2 ps (195.5 to 221.7 ps)
   PASS skew_smp_clk_fast: 25.4 ps (128.1 to 153.4 ps)
   PASS skew_hclk_slow: 42.5 ps (197.8 to 240.3 ps)
   PASS skew_hclk_fast: 29.0 ps (136.6 to 165.6 ps)
   PASS slvt_share: 9.5% (5261 of 55230 standard cells)
   INFO utilization: 56.1% of the L (21506 of 38361 um2), 52.1% at the floorplan, no limit on the growth

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 022
   * - M4 end-to-end gaps under 40 nm, whole GDS
     - 6 (run 021, same inputs)
     - 0
   * - setup, SS, func and capture
     - +25.0 ps
     - +29.7 ps
   * - hold, FF
     - +0.7 ps
     - +4.0 ps
   * - worst clock-path slew, SS / FF
     - 73.4 / 73.9 ps
     - 68.8 / 68.3 ps
   * - insertion, core_clk / smp_clk
     - 334.0 / 223.0 ps
     - 332.2 / 221.7 ps
   * - SLVT share
     - 10.9%
     - 9.5%
   * - detailed-route iterations to 0 markers
     - 16
     - 11
   * - wire length
     - 429,322 um
     - 426,007 um

The shorter west ports moved the global placement slightly, and every later
figure moved with it; none of the timing changes comes from the ports. All
timing and power figures rest on the fake macros' typical-only views and are
estimates.

What was not checked
--------------------

The metal gap check measures gaps along each layer's direction on M4 to M7
only. It does not measure gaps across a layer, corner spacing, M1 to M3, or
the macros' shapes, which the GDS does not hold. Sign-off's drc item still
reads 98 of the die's 486 windows, and other draws than the default and
seed 15 were not run. bench-extra and the setup diagnosis did not run on run
022's layout.
