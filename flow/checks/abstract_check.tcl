source $::env(FLOW_DIR)/platform.tcl

set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set lef_file $handoff_dir/$design.lef
if {[info exists ::env(CHECK_LEF)]} {
  set lef_file $::env(CHECK_LEF)
}
set failures 0

proc pass {name message} {
  puts "PASS $name: $message"
}

proc fail {name message} {
  puts "FAIL $name: $message"
  incr ::failures
}

# Prints the first ten problems of a kind.
proc fail_all {name problems} {
  foreach problem [lrange $problems 0 9] {
    fail $name $problem
  }
  if {[llength $problems] > 10} {
    fail $name "and [expr {[llength $problems] - 10}] more"
  }
}

proc um {value} {
  format %.3f [expr {double($value) / $::layout_units}]
}

proc um2 {value} {
  format %.3f [expr {double($value) / $::layout_units / $::layout_units}]
}

proc box_text {box} {
  join [lmap value $box {um $value}]
}

proc shapes_text {shapes} {
  join [lmap shape $shapes {concat [lindex $shape 0] [box_text [lrange $shape 1 end]]}] ", "
}

# GEOMETRY
# Boxes are {x0 y0 x1 y1} in database units.
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges $index+1]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 >= $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame left bottom right top
  set clipped [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
  if {[lindex $clipped 0] >= [lindex $clipped 2] || [lindex $clipped 1] >= [lindex $clipped 3]} {
    return {}
  }
  return $clipped
}

proc covered {box boxes} {
  set parts {}
  foreach other $boxes {
    set part [clip $other $box]
    if {[llength $part]} {
      lappend parts $part
    }
  }
  lassign $box x0 y0 x1 y1
  expr {[union_area $parts] == ($x1 - $x0) * ($y1 - $y0)}
}

proc in_notch {box} {
  global width height notch_x notch_y
  llength [clip $box [list $notch_x $notch_y $width $height]]
}

proc past_outline {box} {
  global width height
  lassign $box x0 y0 x1 y1
  expr {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height}
}

proc edge_of {box} {
  global width height notch_x notch_y
  lassign $box x0 y0 x1 y1
  if {[past_outline $box] || [in_notch $box]} {
    return outside
  }
  if {$x0 == 0} {
    return west
  } elseif {$y0 == 0} {
    return south
  } elseif {$x1 == $width} {
    return east
  } elseif {$y1 == $height} {
    return north
  } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
    return notch_west
  } elseif {$y1 == $notch_y && $x0 >= $notch_x} {
    return notch_north
  }
  return inside
}

set edge_names {
  west "west edge" south "south edge" east "east edge" north "north edge"
  notch_west "notch's west-facing inner edge" notch_north "notch's north-facing inner edge"
  inside "no edge" outside "outside of the L"
}

# PIN EDGES
proc expected_edge {name} {
  if {[regexp {^(obs_data|ref_data)\[\d+\]$|^(obs_valid|ref_valid|trigger|smp_clk|smp_rst_n)$} $name]} {
    return west
  }
  if {[regexp {^coef_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit < 32 ? "notch_west" : "notch_north"}]
  }
  if {$name in {coef_valid coef_first coef_last coef_enable coef_ready}} {
    return notch_north
  }
  return south
}
set signal_pin_layers {M4 M5 M6 M7}
set supply_pins {VDD POWER VSS GROUND}
set supply_pin_layer M9

# LAYOUT
set layout_db [odb::dbDatabase_create]
if {![file exists $build_dir/6_final.odb]} {
  set message "no such file"
} elseif {[catch {odb::read_db $layout_db $build_dir/6_final.odb} message]} {
  set message "not read, $message"
} else {
  set message ""
}
if {$message ne ""} {
  fail read "layout $build_dir/6_final.odb: $message"
  puts "abstract check: $failures failed, nothing to compare against"
  exit 1
}
set layout [[$layout_db getChip] getBlock]
set layout_units [[$layout_db getTech] getDbUnitsPerMicron]
set die [$layout getDieArea]
set width [$die xMax]
set height [$die yMax]
set corners {}
set points [[$layout getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set corner [list [[$points get $index] getX] [[$points get $index] getY]]
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set notch_x 0
set notch_y 0
foreach corner $corners {
  lassign $corner x y
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
    lassign $corner notch_x notch_y
  }
}
set l_shape [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
set l_area [union_area $l_shape]
set l_corners [list {0 0} [list 0 $height] [list $notch_x $height] [list $notch_x $notch_y] [list $width $notch_y] [list $width 0]]
if {[$die xMin] != 0 || [$die yMin] != 0 || [llength $corners] != 6 || [lsort $corners] ne [lsort $l_corners]} {
  fail read "layout outline is not an L with the notch at the north-east: $corners"
  puts "abstract check: $failures failed, nothing to compare against"
  exit 1
}
set top_signal_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
set top_signal_level [[[$layout_db getTech] findLayer $top_signal_layer] getRoutingLevel]

# ABSTRACT
if {[catch {read_lef $lef_file} message]} {
  fail read "$lef_file: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail read "no macro $design in $lef_file"
  puts "abstract check: $failures failed, nothing to compare"
  exit 1
}
set abstract_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {$abstract_units != $layout_units} {
  fail read "database units differ, $abstract_units in the abstract session against $layout_units in the layout"
}

set pins [dict create]
set pin_box_count 0
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr pin_box_count
    }
  }
  dict set pins [$mterm getName] [dict create type [$mterm getSigType] direction [$mterm getIoType] boxes [lsort $boxes]]
}
set obstructions [dict create]
set obstruction_count 0
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr obstruction_count
}

# A statement that the reader skips leaves the text and the database apart.
set file [open $lef_file]
set text [read $file]
close $file
if {![regexp "MACRO $design\\s*\n(.*?)\nEND $design\\s*\n" $text -> body]} {
  fail read "$lef_file holds no MACRO $design ... END $design"
} else {
  set pin_count [regexp -all -line {^\s*PIN\s+\S+\s*$} $body]
  set obstruction_text ""
  regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*(\n|$)} $body -> obstruction_text
  set text_obstructions [regexp -all -line {^\s*RECT\s} $obstruction_text]
  set text_rects [regexp -all -line {^\s*RECT\s} $body]
  if {$pin_count != [dict size $pins] || $text_obstructions != $obstruction_count || $text_rects != $pin_box_count + $obstruction_count} {
    fail read "$lef_file has $pin_count pins, $text_obstructions obstructions and $text_rects rectangles, OpenROAD read [dict size $pins], $obstruction_count and [expr {$pin_box_count + $obstruction_count}]"
  } else {
    pass read "OpenROAD reads [file tail $lef_file] with the kit's LEFs: [dict size $pins] pins, $obstruction_count obstructions"
  }
}

# OUTLINE
if {[$master getWidth] != $width || [$master getHeight] != $height || [$master getOrigin] ne {0 0}} {
  fail outline "SIZE [um [$master getWidth]] x [um [$master getHeight]] um at [$master getOrigin], the layout's box is [um $width] x [um $height] um at 0 0"
} else {
  pass outline "SIZE [um $width] x [um $height] um, the layout's bounding box"
}

set problems {}
set levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal_level} {
    continue
  }
  set name [$layer getName]
  lappend levels $name
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set stray [lmap box $boxes {expr {[past_outline $box] || [in_notch $box] ? [box_text $box] : [continue]}}]
  set area [union_area [lmap box $boxes {clip $box [list 0 0 $width $height]}]]
  if {[llength $stray] || $area != $l_area} {
    lappend problems "$name obstructions cover [um2 $area] um2 of the box, the L [um2 $l_area] um2[expr {[llength $stray] ? ", outside the L: [join $stray {, }]" : ""}]"
  }
}
if {[llength $problems]} {
  fail_all outline $problems
} else {
  pass outline "obstructions on [lindex $levels 0] to [lindex $levels end] are the L of [um2 $l_area] um2, notch above x = [um $notch_x] um and y = [um $notch_y] um"
}

# NOTCH
set problems {}
dict for {name boxes} $obstructions {
  foreach box $boxes {
    if {[in_notch $box]} {
      lappend problems "$name obstruction [box_text $box] reaches into the notch"
    } elseif {[past_outline $box]} {
      lappend problems "$name obstruction [box_text $box] reaches past the bounding box"
    }
  }
}
dict for {name pin} $pins {
  foreach box [dict get $pin boxes] {
    if {[in_notch [lrange $box 1 end]]} {
      lappend problems "pin $name [lindex $box 0] [box_text [lrange $box 1 end]] reaches into the notch"
    }
  }
}
if {[llength $problems]} {
  fail_all notch $problems
} else {
  pass notch "no obstruction or pin in the notch, which a neighbour can abut on both inner edges"
}

# UPPER LAYERS
# Above the signal layers only the grid is obstructed, so its shapes must lie under
# obstructions or supply pins, and no signal may be routed there.
set upper_layers {}
foreach layer [[$layout_db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
    lappend upper_layers [$layer getName]
  }
}
set grid_shapes [dict create]
set overhang [dict create]
foreach net [$layout getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        set shapes {}
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        set shapes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach shape $shapes {
        set name [lindex $shape 0]
        set box [lrange $shape 1 end]
        if {$name in $upper_layers} {
          dict lappend grid_shapes $name $box
        }
        lassign $box x0 y0 x1 y1
        foreach {side beyond} [list west [expr {-$x0}] south [expr {-$y0}] east [expr {$x1 - $width}] north [expr {$y1 - $height}]] {
          if {$beyond > 0 && (![dict exists $overhang $name $side] || [dict get $overhang $name $side] < $beyond)} {
            dict set overhang $name $side $beyond
          }
        }
      }
    }
  }
}

set signal_upper [dict create]
set decoder [odb::new_dbWireDecoder]
foreach net [$layout getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set name [[$decoder getLayer] getName]
      if {$name in $upper_layers} {
        dict incr signal_upper $name
      }
    }
  }
}

set problems {}
set summary {}
foreach name $upper_layers {
  if {[dict exists $signal_upper $name]} {
    lappend problems "$name carries [dict get $signal_upper $name] signal wire segments, which no obstruction covers"
  }
  set cover [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set obstruction_boxes [llength $cover]
  set blocked 0
  dict for {pin_name pin} $pins {
    if {[dict get $pin type] in {POWER GROUND}} {
      foreach box [dict get $pin boxes] {
        if {[lindex $box 0] ne $name} {
          continue
        }
        foreach obstruction [lrange $cover 0 [expr {$obstruction_boxes - 1}]] {
          if {[llength [clip $obstruction [lrange $box 1 end]]] && [incr blocked] <= 3} {
            lappend problems "$name obstruction [box_text $obstruction] lies over the supply pin $pin_name, which the chip grid overlaps"
          }
        }
        lappend cover [lrange $box 1 end]
      }
    }
  }
  if {$blocked > 3} {
    lappend problems "$name has [expr {$blocked - 3}] more obstructions over supply pins"
  }
  set shapes [expr {[dict exists $grid_shapes $name] ? [dict get $grid_shapes $name] : {}}]
  set open 0
  foreach box $shapes {
    set inside [clip $box [list 0 0 $width $height]]
    if {[llength $inside] && ![covered $inside $cover]} {
      if {[incr open] <= 3} {
        lappend problems "$name grid shape [box_text $box] is neither obstructed nor a supply pin"
      }
    }
  }
  if {$open > 3} {
    lappend problems "$name has [expr {$open - 3}] more uncovered grid shapes"
  }
  if {[llength $shapes]} {
    lappend summary "[llength $shapes] $name grid shapes under $obstruction_boxes obstructions and the supply pins"
  }
}
if {[llength $problems]} {
  fail_all upper_layers $problems
} else {
  pass upper_layers "[join $summary {, }], no signal wires on [join $upper_layers {, }]"
}

# PINS AGAINST THE LAYOUT
set problems {}
set layout_ports [dict create]
foreach bterm [$layout getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set layout_ports $name [$bterm getIoType]
  if {![dict exists $pins $name]} {
    lappend problems "$name has no pin in the abstract"
  } elseif {[lsort $boxes] ne [dict get $pins $name boxes]} {
    lappend problems "$name is [shapes_text [dict get $pins $name boxes]] in the abstract, [shapes_text [lsort $boxes]] in the layout"
  } elseif {[dict get $pins $name type] ne [$bterm getSigType]} {
    lappend problems "$name is [dict get $pins $name type] in the abstract, [$bterm getSigType] in the layout"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $layout_ports $name]} {
    lappend problems "$name is not a port of the layout"
  }
}
if {[llength $problems]} {
  fail_all pin_layout $problems
} else {
  pass pin_layout "[dict size $pins] pins have the layout's shapes and layers"
}

# PIN EDGES AND LAYERS
set problems {}
set layer_problems {}
set counts [dict create]
dict for {name pin} $pins {
  if {[dict exists $supply_pins $name]} {
    if {[dict get $pin type] ne [dict get $supply_pins $name]} {
      lappend layer_problems "$name is [dict get $pin type], not [dict get $supply_pins $name]"
    }
    foreach box [dict get $pin boxes] {
      if {[lindex $box 0] ne $supply_pin_layer} {
        lappend layer_problems "$name has a shape on [lindex $box 0], the supply pins are on $supply_pin_layer"
      }
    }
    continue
  }
  if {[dict get $pin type] ni {SIGNAL CLOCK}} {
    lappend layer_problems "$name is a [dict get $pin type] pin"
  }
  set expected [expected_edge $name]
  foreach box [dict get $pin boxes] {
    set edge [edge_of [lrange $box 1 end]]
    if {$edge ne $expected} {
      lappend problems "$name on the [dict get $edge_names $edge], the integration notes give the [dict get $edge_names $expected]"
    }
    if {[lindex $box 0] ni $signal_pin_layers} {
      lappend layer_problems "$name is on [lindex $box 0], signal pins are on [lindex $signal_pin_layers 0] to [lindex $signal_pin_layers end]"
    }
  }
  dict incr counts $expected
}
if {[llength $problems]} {
  fail_all pin_edge $problems
} else {
  pass pin_edge [join [lmap {edge count} $counts {format "%d on the %s" $count [dict get $edge_names $edge]}] ", "]
}
if {[llength $layer_problems]} {
  fail_all pin_layer $layer_problems
} else {
  pass pin_layer "signal pins on [lsort -unique [lmap {name pin} $pins {expr {[dict exists $supply_pins $name] ? [continue] : [lindex [dict get $pin boxes] 0 0]}}]], VDD and VSS on $supply_pin_layer"
}

set notes {}
foreach name [lsort [dict keys $overhang]] {
  dict for {side beyond} [dict get $overhang $name] {
    lappend notes "$name [um $beyond] um $side"
  }
}
if {[llength $notes]} {
  puts "INFO overhang: the layout's grid reaches past the outline ([join $notes {, }]), and the supply pins with it"
}

# PORTS
# Bit names and directions of the abstract, the Liberty models, the netlist and the layout.
set port_lists [dict create]
dict set port_lists abstract [lsort [lmap {name pin} $pins {expr {[dict exists $supply_pins $name] ? [continue] : "$name [string tolower [dict get $pin direction]]"}}]]
dict set port_lists layout [lsort [lmap {name direction} $layout_ports {expr {[dict exists $supply_pins $name] ? [continue] : "$name [string tolower $direction]"}}]]

# The platform's corners take the models, slow the SS view and fast the FF view.
foreach {corner view} {slow ss fast ff} {
  set library_name ${design}_$view
  set file_name $handoff_dir/$library_name.lib
  if {[catch {read_liberty -corner $corner $file_name} message]} {
    fail read "$file_name: $message"
    continue
  }
  set library [sta::find_liberty $library_name]
  if {$library eq "NULL" || [$library find_liberty_cell $design] eq "NULL"} {
    fail read "$file_name has no library $library_name with a cell $design"
    continue
  }
  set buses {}
  set supplies {}
  set iterator [[$library find_liberty_cell $design] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      lappend buses [$port name]
    } elseif {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    }
  }
  $iterator finish
  set ports {}
  foreach lib_pin [get_lib_pins $library_name/$design/*] {
    if {[get_name $lib_pin] ni $buses} {
      lappend ports "[get_name $lib_pin] [get_property $lib_pin direction]"
    }
  }
  dict set port_lists "$view model" [lsort $ports]

  # Supply pins, as pg_pins of the abstract's types.
  set file [open $file_name]
  set model [read $file]
  close $file
  set supply_names [lsort [dict keys $supply_pins]]
  set typed [lmap {name type} $supply_pins {
    expr {[regexp [format {pg_pin\("%s"\)\s*\{[^\}]*pg_type\s*:\s*primary_%s\s*;} $name [string tolower $type]] $model] ? $name : [continue]}
  }]
  set supply_ok [expr {[lsort $supplies] eq $supply_names && [lsort $typed] eq $supply_names}]
  if {!$supply_ok} {
    fail model_$view "$library_name has the supply pins {$supplies}, of the abstract's types {$typed}, the abstract has {$supply_names}"
  }

  # Operating point, that of the kit's cells at this corner alone.
  set process [string toupper $view]
  set file [open $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_[dict get $lib_dates INVBUF].lib]
  set kit [read $file 20000]
  close $file
  set same 1
  set model_point {}
  set kit_point {}
  foreach key {nom_process nom_temperature nom_voltage} {
    set values {}
    foreach text [list $model $kit] {
      if {![regexp "$key\\s*:\\s*(\[-0-9.eE\]+)" $text -> value]} {
        set value missing
        set same 0
      }
      lappend values $value
    }
    lassign $values model_value kit_value
    lappend model_point $key $model_value
    lappend kit_point $key $kit_value
    if {$same && abs($model_value - $kit_value) > 1e-6} {
      set same 0
    }
  }
  if {$same && $supply_ok} {
    pass model_$view "$library_name at [dict get $model_point nom_voltage] V and [dict get $model_point nom_temperature] C as the kit's $process cells, supply pins [join $typed { and }]"
  } elseif {!$same} {
    fail model_$view "$library_name has $model_point, the kit's $process cells $kit_point"
  }
}

# Module ports of the netlist, expanded to bits.
set netlist_file $handoff_dir/$design.v
set header_ports {}
set declarations [dict create]
if {[catch {open $netlist_file} file]} {
  fail read "$netlist_file: $file"
} else {
  set state before
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$state eq "before"} {
      if {[regexp "^module\\s+$design\\s*\\((.*)$" $line -> rest]} {
        set state header
        set line $rest
      } else {
        continue
      }
    }
    if {$state eq "header"} {
      set closed [regexp {^(.*)\)\s*;\s*$} $line -> line]
      foreach name [split $line ", "] {
        if {$name ne ""} {
          lappend header_ports $name
        }
      }
      if {$closed} {
        set state declarations
      }
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;$} $line -> direction high low name]} {
      dict set declarations $name [list $direction $high $low]
    } elseif {$line ne "" && [dict size $declarations]} {
      break
    }
  }
  close $file
  set ports {}
  foreach name $header_ports {
    if {![dict exists $declarations $name]} {
      fail read "$netlist_file: port $name of module $design has no declaration"
      continue
    }
    lassign [dict get $declarations $name] direction high low
    if {$high eq ""} {
      lappend ports "$name $direction"
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\] $direction"
      }
    }
  }
  if {![llength $ports]} {
    fail read "$netlist_file: no ports of module $design"
  }
  dict set port_lists netlist [lsort $ports]
}

set reference_list [dict get $port_lists abstract]
set problems {}
dict for {view ports} $port_lists {
  if {$ports eq $reference_list} {
    continue
  }
  set missing [lmap port $reference_list {expr {$port in $ports ? [continue] : $port}}]
  set extra [lmap port $ports {expr {$port in $reference_list ? [continue] : $port}}]
  lappend problems "the $view differs from the abstract, without [llength $missing] ([lrange $missing 0 3]) and with [llength $extra] more ([lrange $extra 0 3])"
}
if {[llength $problems]} {
  fail_all ports $problems
} else {
  pass ports "[join [dict keys $port_lists] {, }]: the same [llength $reference_list] signal ports and directions"
}

# LINK
# A top level that holds the block alone, read with the abstract and both models.
set top ${design}_top
set top_file $build_dir/abstract_check_[file rootname [file tail $lef_file]].v
set file [open $top_file w]
puts $file "module $top ([join $header_ports {, }]);"
foreach name $header_ports {
  if {[dict exists $declarations $name]} {
    lassign [dict get $declarations $name] direction high low
    puts $file "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
  }
}
puts $file "  $design u_block ([join [lmap name $header_ports {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
if {[catch {
  read_verilog $top_file
  link_design $top
} message]} {
  fail link "$top with the abstract and the models: $message"
} else {
  set instance [[ord::get_db_block] findInst u_block]
  set connected 0
  if {$instance ne "NULL"} {
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr connected
      }
    }
  }
  set models [lsort [lmap cell [get_lib_cells */$design] {get_name [$cell liberty_library]}]]
  if {$instance eq "NULL" || [$instance getMaster] ne $master || $connected != [llength $reference_list]} {
    fail link "u_block is not the abstract's $design with every signal pin connected ($connected connected)"
  } elseif {[get_property [get_cells u_block] ref_name] ne $design || $models ne [list ${design}_ff ${design}_ss]} {
    fail link "u_block is not timed by both models ($models)"
  } else {
    pass link "$top links u_block to the abstract and to $models, $connected signal pins connected"
  }
}

if {$failures} {
  puts "abstract check: $failures failed"
  exit 1
}
puts "abstract check: passed"
