source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set build_dir $::env(BUILD_DIR)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints func
set_flow_parasitics

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $build_dir/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_clock_report $build_dir/6_final_clock.rpt
write_timing_report $build_dir/6_final
report_design_area
