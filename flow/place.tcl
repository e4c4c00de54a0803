source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_pdn.odb
read_sdc constraints/oeq_func.sdc
time_through_held_gates
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $build_dir/4_1_global.odb

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAINS) $build_dir/scan_chains_placed.txt $build_dir/synchronizers.txt

# REPAIR
# Each tie cell is split so that every constant load has one nearby.
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report [open $build_dir/4_place_timing.rpt w]
puts $report [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
foreach clock {core_clk smp_clk hclk scan_clk {path delay}} {
  set worst [find_timing_paths -path_delay max -corner slow -path_group [list $clock] -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $report [format "%-10s %10s %12s %8s" [string map {" " _} $clock] - - -]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -corner slow -path_group [list $clock] \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-10s %10.1f %12.1f %8d" [string map {" " _} $clock] $wns $tns $failing]
}
close $report
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap fanout} > $build_dir/4_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} >> $build_dir/4_place_paths.rpt
report_design_area
puts [read [open $build_dir/4_place_timing.rpt]]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
