Runs
====

One row per run that reached a stage. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV derates and the setup uncertainty of each
clock, on the functional mode unless the record says otherwise. Figures that
rest on the fake SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - b00a547
     - synthesis
     -
     -
     -
     -
     -
     - 6,577 (cells), 19,685 with macros
     - 001_trial_synthesis.rst
   * - 002a
     - 6cbfa4c
     - placement
     - -35.3
     - -0.094
     -
     -
     -
     - not recorded
     - 002_first_placement.rst
   * - 002b
     - 38e94ba
     - placement
     - -11.5
     - -0.039
     -
     -
     -
     - 20,864 (cells and macros)
     - 002_first_placement.rst
   * - 003
     - b00a547 (RTL), 4906628 (scripts)
     - routed, GDS, full sign-off
     - +11.3 (func, flow's extraction)
     - 0
     - +1.7 (FF, func)
     - 0 gcells
     - 0 router markers
     - 22,207 (cells and macros)
     - 003_first_routed_run.rst
   * - 004a
     - fe696a6
     - global route, stopped in detailed routing
     - -206.3 at global route, before repair
     - -19.512
     - -117 (FF, before repair); -76 after repair
     - 0 gcells
     -
     - not recorded
     - 004_clock_tree_and_routing.rst
   * - 004
     - 159ccf3
     - routed, GDS, full sign-off
     - +4.3 (func, flow's extraction)
     - 0
     - +4.4 (FF, func)
     - 0 gcells
     - 0 router markers
     - 21,947 (cells and macros)
     - 004_clock_tree_and_routing.rst
   * - 004g
     - 530b891 (route stage)
     - global route of run 004's tree database, with repair in every mode
     - +28.7 after repair (-148.4 before)
     -
     - +18.3 (FF, func)
     - 0 gcells
     -
     - not recorded
     - 005_closure.rst
   * - 004e
     - c59da7d (eco stage)
     - eco on run 004's routed database, detailed route, extraction
     - +26.0 (func, flow's extraction)
     - 0
     - +7.0 (FF, every mode)
     - 0 gcells
     - 0 router markers
     - not recorded
     - 005_closure.rst
   * - 005
     - c8e3d8a (to the tree), c59da7d
     - detailed routing, not finished in the session
     - +21.4 at the tree stage; -31.6 at global route before repair
     - 0 at the tree stage
     - +15.3 (FF, tree stage)
     - 0 gcells
     - 160 to 280 violations from the 5th iteration
     - 22,122 (design area at the tree stage)
     - 005_closure.rst
   * - 006
     - e9c9d99 (tree, route), 6d37c73 (finish, sign-off)
     - routed, GDS, full sign-off (finish from the route stage; the eco
       stage stopped with RSZ-0074)
     - +18.0 (func and capture, sign-off)
     - 0
     - +4.7 (FF, shift); +16.8 (FF, func)
     - 0 gcells
     - 0 router markers
     - 22,118 (cells and macros)
     - 006_routed_closure.rst
   * - 007
     - 76fd5a6 (eco, finish, sign-off); run 006's route
     - eco on run 006's routed database (five clock pins moved, ten Vt
       swaps), GDS, full sign-off
     - +10.4 (func and capture, sign-off)
     - 0
     - +4.2 (FF, every mode)
     - 0 gcells
     - 0 router markers
     - 22,118 (cells and macros)
     - 007_clock_eco.rst
   * - 008
     - 016a810 (clean clone, ``make -j4 signoff``)
     - detailed route, stopped in its second DRC round (one M5 spacing
       marker at the notch's edge after 64 iterations and after the first
       round)
     - +5.7 (func, global route estimates)
     - 0
     - +22.1 (FF, func, global route estimates)
     - 0 gcells
     - 1 router marker after 64 iterations and one DRC round
     - not recorded
     - 008_clean_rebuild.rst
   * - 009
     - c2dd1e8, then f362ae6 from the route stage (clean clone, ``make -j4 signoff``)
     - detailed route, twice: the first left one M5 marker at the notch's
       edge and was stopped in its DRC round; the second (whole-edge strips
       with port windows) was stopped at iteration 22 with 136 markers at the
       ports' windows
     - +30.0 (func, global route estimates, second route)
     - 0
     - +25.0 (FF, func, global route estimates)
     - 0 gcells
     - 1 router marker (first route, 64 iterations); 136 at iteration 22 (second)
     - not recorded
     - 009_clean_signoff.rst
   * - 010
     - 377e13e, then feace99 and 611d969 from the eco (clean clone, ``make -j4 signoff``)
     - sign-off: SIGNOFF PASS, every target met (pass 3)
     - +25.7 (func and capture, sign-off)
     - 0
     - +10.6 (FF, shift, sign-off)
     - 0 gcells
     - 0 router markers (route stage after 11 iterations; eco route after 4); drc and lvs pass
     - 8,995 (standard cells, sign-off)
     - 010_clean_signoff.rst
   * - 011
     - 99c9171 (``make hold-census`` on run 010's build folder)
     - diagnosis only: hold buffers by stage and endpoint, scan links with and without them
     -
     -
     -
     -
     -
     -
     - 011_hold_buffer_diagnosis.rst
   * - 012
     - working tree before 99c9171 (A), 99c9171's flow (B), from run 010's placement
     - shift stage (two trials): 4,168 (A) and 1,758 (B) hold buffers, against run 010's 14,036
     - +30.0 (func, tree stage, placement estimates)
     - 0
     - +10.0 (FF, func repair's view, scan inputs apart)
     -
     -
     -
     - 012_hold_trials.rst
   * - 013
     - e0d45d8, then 0b1c8d5 from the eco (clean clone, ``make -j4 signoff``); a first attempt at 99c9171 was stopped at global route
     - sign-off: SIGNOFF PASS, every target met (second pass); 1,855 hold buffers
     - +31.6 (func and capture, sign-off)
     - 0
     - +2.5 (FF, shift, sign-off)
     - 0 gcells
     - 0 router markers (route stage; eco route in a second attempt after DRT-1231); drc and lvs pass
     - 8,131 (standard cells, sign-off)
     - 013_release_1_1.rst
   * - 014
     - a1a00ce (clean clone, one uninterrupted ``make -j4 signoff``)
     - sign-off: SIGNOFF PASS, every target met; 1,855 hold buffers; release 1.1
     - +31.6 (func and capture, sign-off)
     - 0
     - +2.5 (FF, every mode, sign-off)
     - 0 gcells
     - 0 router markers (route stage; eco route in a second attempt after DRT-1231); drc and lvs pass
     - 8,131 (standard cells, sign-off)
     - 014_release_1_1_clean.rst
   * - 015
     - release 1.1's final layout (a1a00ce) with 9bf0351's constraints; the grade's own trial at 9bf0351 and f99b8e1
     - diagnosis at 833.333 ps; the grade to the tree stage
     - -76.2 (release 1.1 at 833.333 ps, extracted); -26.1 (grade, placement); +6.9 (grade, tree stage)
     - -33.4 (release 1.1 at 833.333 ps); -1.57 (grade, placement); 0 (grade, tree stage)
     -
     -
     -
     -
     - 015_grade_diagnosis.rst
   * - 016
     - 7fcc89d with the tree-stage fixes up to b215d96, release 1.1's constraints, from run 014's placement
     - global route, stopped as the detailed route began
     - +29.9 (tree stage), +26.2 (global route, after repair)
     - 0
     - +10.0 (FF, shift, global route)
     - 0 gcells
     -
     -
     - 016_stage_rules.rst
   * - 017
     - 32cc762 (clean clone, one uninterrupted ``make -j4 signoff``; a start at 72c469a was stopped at the tree stage)
     - sign-off: SIGNOFF FAIL (power, ir: the workload runs core_clk at 941.176 ps); target check: clock-path slew 81.7 ps at SS; 1,942 hold buffers
     - +21.3 (func and capture, sign-off, 833.333 ps)
     - 0
     - +4.9 (FF, shift, sign-off)
     - 0 gcells
     - 0 router markers; drc and lvs pass
     - 8,512 (standard cells, sign-off)
     - 017_release_1_2.rst
   * - 018
     - dde6e8a (clean clone, ``make -j4 finish handoff``); sign-off at 8271c6f and ded7fd4 with every stage up to date
     - sign-off: SIGNOFF PASS, every target met (second attempt; the first failed on two pending rows left from the grade); 2,097 hold buffers
     - +32.1 (func and capture, sign-off)
     - 0
     - +2.0 (FF, every mode, sign-off)
     - 0 gcells
     - 0 router markers after 11 iterations, no eco routing; drc and lvs pass
     - 8,187 (standard cells, sign-off)
     - 018_stream_stop_signoff.rst
   * - 019
     - 3eb841e (clean clone, ``make -j4 signoff SIGNOFF_FLAGS=--record``)
     - sign-off: SIGNOFF PASS, but ``make check-targets`` failed on clock-path slew (77.2 ps at u_core_clock_trunk_1/A, FF; limit 75 ps); not signed off
     - +26.5 (func and capture, sign-off)
     - 0
     - +0.3 (FF, sign-off)
     - 0 gcells
     - 0 router markers after 16 iterations, no eco routing; drc and lvs pass
     - 8,193 (standard cells, sign-off)
     - 019_reset_mend_layout.rst
   * - 020
     - 1164cff (clean clone, ``make -j4 signoff SIGNOFF_FLAGS=--record``, one run)
     - sign-off: SIGNOFF PASS, every target met; 1,912 hold buffers
     - +25.0 (func and capture, sign-off)
     - 0
     - +0.7 (FF, shift, sign-off)
     - 0 gcells
     - 0 router markers after 16 iterations, no eco routing; drc and lvs pass
     - 8,182 (standard cells, sign-off)
     - 020_reset_mend_signoff.rst
   * - 021
     - 9323bb8 (clean clone, ``make -j4 gds``, then ``signoff run --only drc --seed 15``)
     - GDS; drc failed on rule/M4.S.2 at the west ports, 6 gaps of 8 nm over the whole GDS (metal gap check)
     - +25.0 (func, eco report)
     - 0
     - +0.9 (FF, func, eco report)
     - 0 gcells
     - 0 router markers after 16 iterations; drc fails with seed 15
     -
     - 021_west_port_spacing.rst
   * - 022
     - f8aedf5 (clean clone, ``make -j4 signoff SIGNOFF_FLAGS=--record``, synthesis taken from run 021's folder)
     - sign-off: SIGNOFF PASS, every target met, metal gap check passes; 1,938 hold buffers
     - +29.7 (func and capture, sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - 0 gcells
     - 0 router markers after 11 iterations, no eco routing; drc and lvs pass, also with seed 15
     - 8,181 (standard cells, sign-off)
     - 021_west_port_spacing.rst
