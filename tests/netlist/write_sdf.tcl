set sdf_corner $::env(SDF_CORNER)

# ONE CORNER
# The platform script's Liberty reads are filtered to this session's corner, as
# for the hand-off views.
rename define_corners define_all_corners
proc define_corners {args} {}
rename read_liberty read_liberty_of_corner
proc read_liberty {option library_corner file_name} {
  if {$library_corner eq $::sdf_corner} {
    read_liberty_of_corner $file_name
  }
}
source $::env(FLOW_DIR)/platform.tcl
rename read_liberty ""
rename read_liberty_of_corner read_liberty
rename define_corners ""
rename define_all_corners define_corners
set other_process [dict get {slow FF fast SS} $sdf_corner]
if {[llength [get_libs -quiet *_${other_process}_*]]} {
  error "write_sdf: Liberty of the other corner is loaded"
}

read_db $::env(FINAL_ODB)

# PORTS AND PARASITICS
# No mode's case analysis is read, so that the arcs of shift, capture and
# functional mode are all written.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
read_spef $::env(FINAL_SPEF)
report_parasitic_annotation

write_sdf -digits 4 -no_timestamp $::env(SDF_FILE)
