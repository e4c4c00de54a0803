source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/chains.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_1_shift.odb
set ::clock_tree_built 1
read_mode_constraints func
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/5_route_congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# The report lists each gcell that still overflows after the last iteration.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
set overflow [overflow_count $congestion_report]
puts "route: $overflow gcells overflow after global routing"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_db $build_dir/5_route_congested.odb
  error "route: $overflow overflowing gcells, over the limit of $::env(ROUTE_OVERFLOW_LIMIT)"
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
write_timing_report $build_dir/5_global_route
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
repair_scan_chains $build_dir/scan_chains.txt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair_timing.rpt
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

# EXTRACTED TIMING
# One set of extraction rules in the kit, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
write_clock_report $build_dir/5_route_clock.rpt
write_timing_report $build_dir/5_route
report_design_area
