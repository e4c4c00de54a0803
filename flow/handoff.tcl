set handoff_corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)

# ONE CORNER
# With both corners loaded, the fast view gets the slow clock-to-output and hides
# hold misses at the top. The platform script's Liberty reads are filtered to
# this session's corner, so that the library list stays in one place.
rename define_corners define_all_corners
proc define_corners {args} {}
rename read_liberty read_liberty_of_corner
proc read_liberty {option library_corner file_name} {
  if {$library_corner eq $::handoff_corner} {
    read_liberty_of_corner $file_name
  }
}
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/modes.tcl
rename read_liberty ""
rename read_liberty_of_corner read_liberty
rename define_corners ""
rename define_all_corners define_corners
set other_process [dict get {slow FF fast SS} $handoff_corner]
if {[llength [get_libs -quiet *_${other_process}_*]]} {
  error "handoff: Liberty of the other corner is loaded"
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The views are written without the SDC's input drivers: write_timing_model would
# count the clock port's driving cell into every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode_constraints func
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell
set_flow_parasitics

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff_dir/${design}_$handoff_corner.spef
read_spef $handoff_dir/${design}_$handoff_corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$handoff_corner -cell_name $design $handoff_dir/${design}_$handoff_corner.lib

# ABSTRACT AND NETLIST
# Written once, from the first corner's session. The abstract's obstructions
# cover the bounding box, so each is cut to the L here, and the notch stays free
# on every layer for the actuator above it.
if {$handoff_corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $handoff_dir/$design.v

  set abstract $build_dir/${design}_box.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set notch_x 0
  set notch_y 0
  for {set index 0} {$index < [$points size]} {incr index} {
    set x [[$points get $index] getX]
    set y [[$points get $index] getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch_x [ord::dbu_to_microns $x]
      set notch_y [ord::dbu_to_microns $y]
    }
  }
  if {$notch_x == 0} {
    error "handoff: no inner corner in the outline"
  }

  set input [open $abstract]
  set output [open $handoff_dir/$design.lef w]
  set in_obstruction 0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$y0 < $notch_y} {
        puts $output [format "%sRECT %s %s %s %s ;" $indent $x0 $y0 $x1 [expr {min($y1, $notch_y)}]]
      }
      if {$x0 < $notch_x} {
        puts $output [format "%sRECT %s %s %s %s ;" $indent $x0 $y0 [expr {min($x1, $notch_x)}] $y1]
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $abstract
}
