source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/chains.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_1_cts.odb
set ::clock_tree_built 1
read_mode_constraints shift
set_flow_dont_use
set_flow_parasitics
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# REPAIR IN SHIFT MODE
# Every scan flop runs on scan_clk here, through the three clock trees, so the
# crossings between the functional domains become paths of one clock whose hold
# the functional mode never sees.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_hold $::env(SHIFT_HOLD_MARGIN)
repair_scan_chains $build_dir/scan_chains.txt

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
write_timing_report $build_dir/5_shift
write_db $build_dir/5_1_shift.odb
