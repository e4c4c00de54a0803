source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/chains.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_mode_constraints func
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
set block [ord::get_db_block]

# Each net's pins with their cell, master and place, to find the nets that an edit touched.
proc net_pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_pin_signature $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
# The new wires are only estimated here and came out slower once routed, so the
# slew limits are met with a margin of 20%.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
repair_scan_chains $build_dir/scan_chains.txt

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps the old wires of a net whose pins changed or moved, so they are removed.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pin_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
puts "eco: [drt::detailed_route_num_drvs] markers after detailed routing"
check_antennas -report_file $build_dir/5_eco_antennas.rpt

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
write_clock_report $build_dir/5_eco_clock.rpt
write_timing_report $build_dir/5_eco
report_design_area
