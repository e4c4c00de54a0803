source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/chains.tcl
source $::env(FLOW_DIR)/notch_edges.tcl

# The stage runs as a chain of sessions, since a session reads one mode only.
# ROUTE_STEP names the session: global (global route and repair in func mode),
# hold (repair in ROUTE_MODE on the global route), report (timing of ROUTE_MODE,
# extracted if ROUTE_SPEF is set) and detail (detailed route and extraction).
set build_dir $::env(BUILD_DIR)
set step $::env(ROUTE_STEP)
set mode [expr {[info exists ::env(ROUTE_MODE)] ? $::env(ROUTE_MODE) : "func"}]
set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$build_dir/5_1_shift.odb"}]

read_db $input
set ::clock_tree_built 1
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read. In run 013's first pass, read ahead of the
# parasitics, that choice put scan_in[3]'s link at +1.1 ps here and -2.9 ps
# at sign-off. Each session therefore reads its parasitics first, as sign-off
# does: the extraction where there is one, else the global route, and the
# global session reads the SDC once its global route is built.
if {[info exists ::env(ROUTE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUTE_SPEF)
  }
  read_mode_constraints $mode
} elseif {$step ne "global"} {
  estimate_parasitics -global_routing
  read_mode_constraints $mode
}

# Setup, hold, slew and capacitance of the session's mode.
proc write_mode_report {prefix} {
  write_timing_report $prefix
  report_check_types -max_slew -max_capacitance -violators > ${prefix}_limits.rpt
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  set channel [open ${prefix}_timing.rpt a]
  puts $channel "\nslew misses $slew_misses, capacitance misses $cap_misses"
  close $channel
  puts "route: slew misses $slew_misses, capacitance misses $cap_misses"
}

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The report lists each gcell that still overflows after the last iteration.
proc check_overflow {congestion_report} {
  global build_dir
  set overflow 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "route: $overflow gcells overflow after global routing"
  if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    write_db $build_dir/5_route_congested.odb
    error "route: $overflow overflowing gcells, over the limit of $::env(ROUTE_OVERFLOW_LIMIT)"
  }
}

# Setup is repaired on the global route. The resizer routes each hold buffer
# globally as it inserts it, which had not ended after 45 minutes for 6,600
# endpoints, so the new nets are estimated by placement, as short nets beside
# their loads, and are routed together at the end.
proc repair_mode_timing {congestion_report} {
  global build_dir mode
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  est::set_parasitics_src placement
  if {$mode eq "func"} {
    set scan_inputs [hold_scan_inputs_apart]
  }
  repair_hold $::env(ROUTE_HOLD_MARGIN)
  if {$mode eq "func"} {
    unset_path_exceptions -hold -to $scan_inputs
  }
  repair_scan_chains $build_dir/scan_chains.txt
  detailed_placement
  check_placement -verbose
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  check_overflow $congestion_report
}

switch $step {
  global {
    # GLOBAL ROUTE
    set congestion_report $build_dir/5_route_congestion.rpt
    file delete $congestion_report
    reserve_notch_edges
    pin_access
    global_route -congestion_report_file $congestion_report -allow_congestion -verbose
    check_notch_gcells
    check_overflow $congestion_report

    # REPAIR ON GLOBAL-ROUTE PARASITICS
    # Case analysis holds scan_en and test_mode, and the resizer leaves such nets
    # alone, so it is lifted for the slew repair and the SDC is read again.
    estimate_parasitics -global_routing
    read_mode_constraints func
    write_mode_report $build_dir/5_global_route
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    read_mode_constraints func
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair_design.rpt
    repair_mode_timing $build_dir/5_route_congestion_repair_timing.rpt

    estimate_parasitics -global_routing
    write_mode_report $build_dir/5_global_route_repaired
    write_db $build_dir/5_2_global.odb
  }

  hold {
    # REPAIR IN A TEST MODE
    repair_mode_timing $build_dir/5_route_congestion_$mode.rpt
    estimate_parasitics -global_routing
    write_mode_report $build_dir/5_global_route_$mode
    write_db $build_dir/5_2_global_$mode.odb
  }

  report {
    if {[info exists ::env(ROUTE_SPEF)]} {
      if {$mode eq "func"} {
        write_clock_report $build_dir/5_route_clock.rpt
        report_design_area
      }
      write_mode_report $build_dir/5_route_$mode
    } else {
      write_mode_report $build_dir/5_global_route_$mode
    }
  }

  detail {
    # FUNC MODE AFTER THE LAST REPAIR
    write_mode_report $build_dir/5_global_route_func
    check_placement -verbose
    global_connect

    # DETAILED ROUTE
    # Markers left after the first run get further rounds from the routed state.
    set drc_report $build_dir/5_route_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set markers [drt::detailed_route_num_drvs]
    for {set round 1} {$markers > 0 && $round <= $::env(ROUTE_DRC_ROUNDS)} {incr round} {
      puts "route: $markers markers, DRC round $round"
      detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
      set markers [drt::detailed_route_num_drvs]
    }
    puts "route: $markers markers after detailed routing"

    # ASAP7 has no antenna rules, so this is a check only.
    check_antennas -report_file $build_dir/5_route_antennas.rpt

    write_db $build_dir/5_2_route.odb
    write_def $build_dir/5_2_route.def

    # EXTRACTION
    # One set of extraction rules in the kit, so both corners read the same SPEF.
    # Each mode is timed on it in a session of its own.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build_dir/5_2_route.spef
  }

  default {
    error "route: unknown step $step"
  }
}
