Run 017: the 1.2 GHz grade, a first clean make signoff at one commit
=====================================================================

What ran
--------

A clean clone at 32cc762, with ``build/`` linked to an empty folder, ran
``make -j4 signoff SIGNOFF_FLAGS=--record`` once, from 19:57, with no
interruption. Sign-off ended at 23:29 with SIGNOFF FAIL, the project's
target check failed on clock-path slew, and ``make`` ended at 23:52 with
status 2, so the grade is not released. The flow is that of the
stage rules (runs/016) with core_clk at 833.333 ps in the SDC and a
synthesis target of 833 ps. A first clean run at 72c469a was stopped at the
tree stage, since its ``design.json`` gave core_clk a period of 0.833333 ns
that the locked bench does not apply, which sign-off's design check would
have failed; 32cc762 keeps the bench's 0.941176 ns there, and the grade
stands in the SDC and in ``make check-targets``.

Stage times, on 14 threads for the layout stages: synthesis 179 s,
floorplan 37 s, power grid 34 s, placement 1,175 s, tree 1,044 s, shift
218 s, global route and func repair 1,923 s, shift and capture repairs
499 s, global-route report 131 s, detailed route 3,252 s (0 markers),
extracted reports 562 s, eco 1,163 s (Vt steps 528 s, reports 635 s, no
routing), finish and GDS 245 s, hand-off views 865 s of stage time, sign-off
about 2,000 s. A clean clone at the same commit ran
``.ci/run`` with an empty HOME beside the first placement: exit 0 in
1,667 s.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS, func (ps)
     - hold buffers inserted
     - note
   * - placement (ideal clocks)
     - -26.1 (184 endpoints)
     -
     - 10.9% SLVT among placed cells
   * - tree
     - +6.9
     - 1,225
     - 424 core_clk leaves; one smp_clk leaf parted across a macro, one halved at 70.8 ps
   * - shift
     -
     - 600
     -
   * - global route, func repair
     - -83.0 before, -2.4 after (1 endpoint)
     - 56
     - 0 overflowing gcells
   * - global route, shift and capture repairs
     - +3.8 (capture session)
     - 60 and 1
     -
   * - extracted, after the detailed route
     - +21.3 (func and capture)
     -
     - shift hold at FF +0.7 ps on scan_clk
   * - eco (Vt swaps)
     - +21.3
     -
     - 8 swaps; shift hold at FF +4.9 ps on scan_clk

The route stage's estimate was pessimistic: setup read -2.4 ps at global
route after repair and +21.3 ps once extracted, at the same netlist.
Extracted, core_clk's latest sink arrives at 342.1 ps at SS (mean 318.4 ps,
skew 45.7 ps), against 326.9 ps in run 014, and the worst register clock-pin
slew at SS is 39.6 ps.

Sign-off
--------

::

   SIGNOFF FAIL oeq (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  power   fail period/core_clk: the workload test=workload runs core_clk at 0.94118 ns, and the
                 mode func signs it off at 0.83333 ns; pass the bench that period in power.workload
   ERROR ir      error run: the workload's power is not known (period/core_clk: ...)

Every other check passed, slack among them:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 014 (release 1.1, 941.176 ps)
     - run 017 (grade, 833.333 ps)
   * - setup, func and capture, SS / TT / FF
     - +31.6 / +180.3 / +242.3 ps
     - +21.3 / +124.1 / +165.3 ps
   * - setup, shift, SS / TT / FF
     - +53.5 / +279.1 / +405.8 ps
     - +184.2 / +350.7 / +437.2 ps
   * - hold, func and capture, SS / TT / FF
     - +16.0 / +9.6 / +2.5 ps
     - +17.2 / +9.5 / +5.1 ps
   * - hold, shift, SS / TT / FF
     - +15.6 / +9.6 / +2.5 ps
     - +12.4 / +7.7 / +4.9 ps
   * - placed cells, standard-cell area
     - 55,143, 8,131 um2
     - 59,194, 8,512 um2
   * - wire length
     - 426,820 um
     - 438,842 um
   * - register clock-pin slew at TT
     - 57.9 ps
     - 31.6 ps

The power check times the workload's clock against the SDC: the clock with
the most registers must run at the SDC's period within 1%. The locked bench
(``tb/oeq_tb.sv``) toggles core_clk with a fixed half period of 0.470588 ns
and reads no period from its arguments, so no workload run at 833.333 ps
exists, and the IR drop check, which works at that power, cannot run. The
fix is a workload at the grade's period that leaves ``tb/`` as it is, named
under ``[power]`` in ``signoff/oeq.toml``; it was not written in this run.

The project's checks
--------------------

``make check-targets`` failed on one pin, in every mode::

   FAIL clock_slew_func_slow: 81.7 ps at u_core_clock_leaf_319/A, 1 of 9666 clock pins over (75.0 ps)
   PASS clock_slew_func_fast: 73.7 ps at u_core_clock_leaf_319/A, 0 of 9666 clock pins over
   PASS sink_slew_func_typical: 31.6 ps at u_fifo_ref.u_read_pointer_sync.first_stage[3]/CLK, 0 of 7543 register and SRAM clock pins over
   PASS core_clk_period_func: 833.333 ps in constraints/oeq_func.sdc
   PASS insertion_core_clk: 342.1 ps at u_solver.stage_b[0][4]/CLK (mean 318.4 ps, 6533 registers, 12 SRAMs)
   PASS skew_core_clk_slow: 45.7 ps (296.4 to 342.1 ps)
   PASS skew_core_clk_fast: 36.6 ps (195.5 to 232.2 ps)
   PASS insertion_smp_clk: 231.2 ps at u_capture_front.fifo_ref_data[37]/CLK (mean 221.3 ps, 439 registers, 2 SRAMs)
   PASS skew_smp_clk_slow: 29.0 ps (202.1 to 231.2 ps)
   PASS skew_smp_clk_fast: 28.4 ps (134.2 to 162.5 ps)
   PASS skew_hclk_slow: 47.1 ps (197.5 to 244.6 ps)
   PASS skew_hclk_fast: 32.3 ps (136.7 to 169.0 ps)
   PASS slvt_share: 22.6% (13353 of 59194 standard cells)

The check's three demonstrations failed it as they must: constraints at
941.176 ps (``FAIL core_clk_period_func: 941.176 ps in
build/oeq/slow_grade/oeq_func.sdc (833.333 ps)``), an insertion limit of
100 ps and a clock-path slew limit of 40 ps.

``u_core_clock_leaf_319`` is one of six leaves under the clock gate
``u_solver._3409_`` (an ICGx8DC). It stands at x = 200.4 um, west of the SRAM
``u_obs_ram3`` (x = 205.3 to 222.0 um, y = 8.1 to 92.1 um), and the other
five east of it at x = 224 um, all at y = 29 to 33 um. A gate with at most
six leaves stands in for a branch buffer at their centroid, and the tree
stage's macro rule parted leaves and branches but not a gate's own leaves,
so the gate's net ran from one side of the SRAM to the other.

Two fixes were tried at the tree stage on run 017's placement
(``4_place.odb`` of the clone, ``BACKEND_THREADS`` 8 and 14):

* 43f4002 gave such a gate branch buffers of its own, one group on each
  side, as a gate with more than six leaves has. Nine more gates became
  trunk gates (19 against 10), and core_clk's latest arrival before repair
  rose from 342.0 to 347.7 ps (mean 327.5 to 335.5 ps), since the extra stage
  made the balance pad every other group. Run 017 ended 0.1 ps above its
  tree stage's figure, so this leaves about 2 ps under the 350 ps limit; the
  trial was stopped in its repairs.
* 1597fea clones such a gate instead, one gate for each side on the same
  clock, enable and test enable, so its sinks keep the depth of the others.
  It cloned nine gates (``u_solver._3409_`` among them), and before repair
  core_clk's latest arrival read 344.4 ps (mean 329.9 ps, skew 41.5 ps)
  against run 017's 342.0 ps, with the worst clock-pin slew at 36.6 ps. The
  clones add nine loads to their region nets, and the balance follows them.
  The trial's repairs had not finished when this record was written.

No routed layout has either fix yet.

The netlist checks and the abstract check of ``make signoff`` passed.

Power and hold buffers
----------------------

``make power-report`` with the workload's activity, which runs core_clk at
the bench's 941.176 ps, so core_clk's logic toggles at that rate while the
clock network's pins take the SDC's clock (an estimate, and an understatement
of the grade's power)::

   group        TT total mW   SS total mW   (run 014: TT, SS)
   core_clk         21.01         19.31       19.46, 17.11
   smp_clk           1.03          0.91        0.98,  0.87
   hclk              0.25          0.27        0.25,  0.27
   macros           41.18         41.18       41.18, 41.18
   total           103.48        101.68      101.88, 99.44

``make hold-census``: 1,942 hold buffers (run 014: 1,855): 1,225 at the tree
stage, 600 at the shift stage and 56, 60 and 1 at the route stage's func,
shift and capture repairs. By what they serve: 319 scan inputs, 618 flop D
pins, 606 SRAM inputs and 399 inputs of other logic.

What is open
------------

* The grade's power and IR drop at sign-off need a workload at 833.333 ps.
* The clock-path slew miss, whose fix at 1597fea has been seen only at the
  tree stage.
* core_clk insertion is 342.1 ps, 7.9 ps under the 350 ps limit (327.0 ps
  in run 014); the macro rule gave the tree 424 leaves against 376.

