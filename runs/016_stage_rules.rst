Run 016: the named fixes as rules of their stages, on release 1.1's placement
==============================================================================

Release 1.1 carried three fixes that named cells of one layout:
``CTS_CLOCK_MOVES`` (five clock pins moved at the tree stage), ``ECO_HOLD_PINS``
(a delay cell ahead of ``u_band_extractor.u_mixer.product_sum_q[4]/SI`` on the
routed database) and ``ECO_LEAF_SPLITS`` (eleven far sinks of
``clkbuf_leaf_4_smp_clock_regs`` moved to a new buffer on the routed
database). Each became the rule whose absence caused it, in the stage that
caused it:

* the tree stage never groups, in a leaf or a branch, pins that lie on
  opposite sides of a macro and level with it, and parts such a group at
  the macro;
* the tree stage halves every leaf, of every tree, whose worst sink slew at
  SS on placement estimates is over ``CTS_LEAF_SLEW`` (61 ps; the plan,
  Clock trees, derives it from run 014's spread between the tree stage and
  the extraction);
* every session of the route stage reads its parasitics before the SDC, so
  that the port budgets count from a register chosen as sign-off chooses;
* the eco stage swaps Vt only, on the route stage's extraction, and routes
  nothing.

What ran
--------

A worktree at 7fcc89d with the tree-stage commits after it (b215d96 and
the fix of the leaf test, d162592 and 23cb164 there) and release 1.1's
constraints (core_clk at 941.176 ps) ran ``make cts shift route`` with
``BACKEND_THREADS=8`` on run 014's placement (``4_place.odb`` copied from the
clone at a1a00ce, ``PLACE_ODB=... CTS_AFTER=``), and was stopped as the
detailed route began. The first two forms of the macro rule were stopped at
the tree stage (below).

The macro rule
--------------

The rule was tried in three forms on the same placement:

.. list-table::
   :header-rows: 1

   * - form
     - core_clk leaf buffers
     - latest / mean core_clk arrival before repair, SS
     - skew before repair, SS
   * - none (run 014)
     - 376
     - 342.5 / 325.8 ps
     - 37.9 ps
   * - a group's bounding box may not overlap a macro, median cuts
     - 494
     - stopped in the balance (latest branch group 355.3 ps, against 323.9)
     -
   * - pins may not lie on opposite sides of a macro, level with it, median cuts
     - 465
     - 360.5 / 341.1 ps
     - 49.4 ps
   * - the same, parted at the macro
     - 404
     - 342.0 / 327.0 ps
     - 37.0 ps

The SRAMs are 16.7 um wide and 84 um tall, and flops on both sides of one
are natural neighbours, so median cuts split many groups into small ones
and gave the region drivers up to 16 branch buffers (8 in run 014). Parted
at the macro, a group loses only the pins across it. That form stands.

The tree stage
--------------

.. list-table::
   :header-rows: 1

   * - tree stage, SS on placement estimates
     - run 014
     - run 016
   * - core_clk latest / mean, skew
     - 341.2 / 323.9 ps, 37.5 ps
     - 339.3 / 325.1 ps, 35.1 ps
   * - smp_clk latest, skew
     - 243.7 ps, 31.8 ps
     - 237.1 ps, 25.2 ps
   * - hclk latest, skew
     - 248.0 ps, 42.8 ps
     - 248.0 ps, 42.8 ps
   * - worst register or SRAM clock-pin slew
     - 72.7 ps
     - 39.5 ps
   * - setup, func
     - +30.0 ps
     - +29.9 ps
   * - hold buffers, tree and shift stages
     - 1,172 and 586
     - 1,349 and 617

The slew rule found one leaf, ``clkbuf_leaf_4_smp_clock_regs`` at 71.6 ps
over 33 sinks (both FIFOs' write sides and their macro clocks), and halved
it; no other leaf of any tree read over 45.75 ps, the log's threshold. The
tree stage's worst clock-pin slew fell from 72.7 to 39.5 ps. In run 013's
first pass that leaf read 75.2 ps at SS and 62.0 ps at TT at its far end once
extracted.

The tree and shift stages inserted 208 more hold buffers than run 014's
(+12%). The leaves were regrouped round the SRAMs, which moves flops to
other leaves; which paths the extra buffers serve was not read.

The route stage's reading order
-------------------------------

On run 014's own database after the route stage's repairs
(``5_2_global_capture.odb``), one shift-mode session each:

.. list-table::
   :header-rows: 1

   * - order
     - scan_in[3]'s reference register
     - hold at ``u_band_extractor.u_mixer.product_sum_q[4]/SI``
   * - SDC, then global-route parasitics (release 1.1's route stage)
     - ``u_gram_engine.lanes[0].u_lane.sum_imag[0]``
     - +15.6 ps
   * - global-route parasitics, then SDC (the route stage now)
     - ``u_gram_engine.solve_wdata[56]``
     - +9.4 ps
   * - extraction, then SDC, on the final layout (sign-off's order)
     - ``u_gram_engine.lanes[3].u_lane.product_imag[22]``
     - (delay cell in place)

Read in the old order, the link looked 6.2 ps better than in the new, which
is the direction of run 013's first pass (+1.1 ps at the route stage, -2.9 ps
at sign-off). In the new order it is under the repair's 10 ps margin, so the
route stage's shift repair takes it. The probe that read this is not part
of the flow.

In run 016, the route stage's global session found 0 overflowing gcells and
inserted 35 hold buffers, its shift session 60 and its capture session 1
(run 014: 25, 29 and 43). Setup after the func repair was +26.2 ps at
global route (run 014: +28.7 ps), and shift-mode hold at FF after the last
repair +10.0 ps on scan_clk, +19.0 ps on core_clk.

The eco stage
-------------

The eco stage has no step that adds a cell or moves a pin, so it routes
nothing and times on ``5_2_route.spef``. Its Vt step was run once, on run
014's routed database with the grade's constraints (runs/015), and ended
normally. The detailed route, the extraction and the eco were not run on
run 016's layout; the grade's run (runs/017) runs them on the same flow.

The hold census
---------------

``make hold-census`` now follows a hold buffer through inverters and
buffers (up to three) to the pins behind them, since a scan flop has QN only
and a buffer on its output often drives the inverter that makes Q. On run
014's final database (func mode)::

   stage           scan SI functional D  macro input  output port   clock gate  logic input  no load    total
   tree                  0          274          617            0            0          281        0     1172
   shift               281          216            4            0            0           85        0      586
   route_func            0           18            0            0            0            7        0       25
   route_shift          26            1            0            0            0            2        0       29
   route_capture         1           41            0            0            0            1        0       43
   all                 308          550          621            0            0          376        0     1855

Run 014's report had put 1,318 of them under "other"; now 621 serve SRAM
inputs, 550 flop D pins, 308 scan inputs and 376 the inputs of other logic.
