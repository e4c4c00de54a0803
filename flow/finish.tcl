source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set build_dir $::env(BUILD_DIR)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints func
set_flow_parasitics

# NOTCH-EDGE STRIPS
# The route stage's obstructions along the notch's inner edges (flow/notch_edges.tcl)
# steer the routers only; they are not layout. Against each port's window they
# stand closer than the spacing rules allow, which the detailed router counts
# as markers (run 009), so they are taken out before the final views, where
# sign-off's router check would read them too. The notch's own obstructions
# stay. Any other obstruction that does not lie on a notch edge stops the stage.
proc release_notch_strips {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > 0 && [$box yMin] > 0} {
      set notch [list [$box xMin] [$box yMin]]
    }
  }
  if {$notch eq ""} {
    error "finish: no notch obstruction found"
  }
  lassign $notch notch_x notch_y
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == $notch_x && [$box yMin] == $notch_y} {
      continue
    }
    if {!(([$box yMax] == $notch_y && [$box xMin] >= $notch_x) || ([$box xMax] == $notch_x && [$box yMin] >= $notch_y))} {
      error "finish: obstruction on [[$box getTechLayer] getName] at ([$box xMin] [$box yMin]) to\
        ([$box xMax] [$box yMax]) lies on no notch edge"
    }
    lappend strips $obstruction
  }
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  puts "finish: [llength $strips] notch-edge strip obstructions taken out,\
    [llength [$block getObstructions]] obstructions of the notch kept"
}
release_notch_strips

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
