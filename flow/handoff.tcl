set handoff_dir $::env(HANDOFF_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)

# CONSTRAINTS OF ONE MODE
# Written by the timer, so that the hand-off needs none of the procs that the SDC
# sources. Both corners are loaded and the parasitics are read ahead of the SDC, as
# in sign-off, so that each port delay refers to the register nearest the mean
# clock arrival at both corners.
if {[info exists ::env(HANDOFF_MODE)]} {
  source $::env(FLOW_DIR)/platform.tcl
  source $::env(FLOW_DIR)/modes.tcl
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_mode_constraints $::env(HANDOFF_MODE)
  write_sdc -no_timestamp $handoff_dir/${design}_$::env(HANDOFF_MODE).sdc
  exit
}

# ONE CORNER
# With both corners loaded, the fast view gets the slow clock-to-output and hides
# hold misses at the top. The platform script's Liberty reads are filtered to
# this session's corner, so that the library list stays in one place.
set handoff_corner $::env(HANDOFF_CORNER)
set view ${design}_$::env(HANDOFF_VIEW)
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

# The constraints as the timer holds them, without input drivers
write_sdc -no_timestamp $build_dir/${view}_model.sdc
set file [open $build_dir/${view}_model.sdc]
set model_constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $model_constraints]} {
  error "handoff: the model's constraints set input drivers"
}

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff_dir/$view.spef
read_spef $handoff_dir/$view.spef

# TIMING VIEW
write_timing_model -library_name $view -cell_name $design $handoff_dir/$view.lib

# write_timing_model gives the supply ports as signal inputs. They are rewritten as
# pg_pins on a voltage map at the corner's voltage, so that a timer at the top does
# not take them for unconstrained inputs.
set file [open $handoff_dir/$view.lib]
set model [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> voltage]} {
  error "handoff: no nominal voltage in $view.lib"
}
set voltage_map {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set type [string tolower [$bterm getSigType]]
  set pin_pattern [format {pin\("%s"\) \{[^\}]*\}} $name]
  set pg_pin [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : primary_%s;\n    }" $name $name $type]
  if {[regsub $pin_pattern $model $pg_pin model] != 1} {
    error "handoff: no pin $name in $view.lib"
  }
  lappend voltage_map [format "  voltage_map (%s, %s);" $name [expr {$type eq "power" ? $voltage : 0}]]
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1[join $voltage_map "\n"]\n" model
set file [open $handoff_dir/$view.lib w]
puts -nonewline $file $model
close $file

# Netlist and abstract come from the first corner's session alone.
if {$handoff_corner ne [lindex $::env(HANDOFF_CORNERS) 0]} {
  exit
}

# NETLIST
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $handoff_dir/$design.v

# OUTLINE
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x 0
set notch_y 0
for {set index 0} {$index < [$points size]} {incr index} {
  set x [[$points get $index] getX]
  set y [[$points get $index] getY]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x == 0} {
  error "handoff: no inner corner in the outline"
}
set l_shape [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

proc microns {box} {
  lmap value $box {format %.3f [ord::dbu_to_microns $value]}
}

# OBSTRUCTIONS
# The tool's abstract gives the size and the pins, but its obstructions cover the
# bounding box and reach past the outline where the grid's rails and straps do.
# They are replaced by the L on every layer up to the top signal layer and, above
# it, by the grid's own shapes cut to the L. The M9 straps are the supply pins,
# which the chip grid overlaps, so they get no obstruction.
set tech [[ord::get_db] getTech]
set top_signal_level [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] end]] getRoutingLevel]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[$layer getRoutingLevel] <= $top_signal_level} {
    lappend obstructions "    LAYER $name ;"
    foreach box $l_shape {
      lappend obstructions "      RECT [microns $box] ;"
    }
    continue
  }
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $name} {
          continue
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[list $name {*}$shape] in $pin_boxes} {
          continue
        }
        foreach part $l_shape {
          lassign $part x0 y0 x1 y1
          set clipped [list [expr {max($x0, [lindex $shape 0])}] [expr {max($y0, [lindex $shape 1])}] \
            [expr {min($x1, [lindex $shape 2])}] [expr {min($y1, [lindex $shape 3])}]]
          if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
            lappend boxes $clipped
          }
        }
      }
    }
  }
  if {[llength $boxes]} {
    lappend obstructions "    LAYER $name ;"
    foreach box [lsort -integer -index 1 [lsort -unique $boxes]] {
      lappend obstructions "      RECT [microns $box] ;"
    }
  }
}

# ABSTRACT
set abstract $build_dir/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set output [open $handoff_dir/$design.lef w]
set in_obstruction 0
set written 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    continue
  }
  if {$line eq "END $design"} {
    puts $output "  OBS"
    puts $output [join $obstructions "\n"]
    puts $output "  END"
    set written 1
  }
  puts $output $line
}
close $input
close $output
file delete $abstract
if {!$written} {
  error "handoff: no end of the macro in the tool's abstract"
}
