source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# The check must be seen to reject a bad layout: this moves one pin to the south edge.
if {[info exists ::env(CHECK_MOVE_PIN)]} {
  set moved [$block findBTerm $::env(CHECK_MOVE_PIN)]
  foreach bpin [$moved getBPins] {
    odb::dbBPin_destroy $bpin
  }
  place_pin -pin_name $::env(CHECK_MOVE_PIN) -layer M5 -location {1.0 0.12} -pin_size {0.024 0.24}
  puts "moved $::env(CHECK_MOVE_PIN) to the south edge"
}

# OUTLINE
set outline [dict create]
set file [open $build_dir/outline.txt]
foreach {key value} [read $file] {
  dict set outline $key $value
}
close $file
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [dict get $outline notch_x_um]
set notch_y [dict get $outline notch_y_um]

set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  set corner [list [um [$point getX]] [um [$point getY]]]
  if {$corner ni $points} {
    lappend points $corner
  }
}
set area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
  set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
}
set area [expr {abs($area) / 2}]
set expected_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
if {[llength $points] != 6 || abs($area - $expected_area) > 0.01} {
  fail "die is not the L outline: [llength $points] corners, [format %.2f $area] um2 against [format %.2f $expected_area]"
}
if {abs($width - $::env(FLOORPLAN_WIDTH)) > 0.001 || abs($height - $::env(FLOORPLAN_HEIGHT)) > 0.001} {
  fail [format "bounding box %.3f x %.3f is not the frozen %s x %s" $width $height $::env(FLOORPLAN_WIDTH) $::env(FLOORPLAN_HEIGHT)]
}
if {abs($notch_x - $::env(FLOORPLAN_NOTCH_X) * $width) > 0.054 || abs($notch_y - $::env(FLOORPLAN_NOTCH_Y) * $height) > 0.27} {
  fail "notch corner ($notch_x, $notch_y) is not at the settings' fractions of the box"
}
set utilization [expr {([dict get $outline cell_area_um2] + [dict get $outline macro_area_um2]) / $area}]
if {abs($utilization - $::env(FLOORPLAN_UTILIZATION)) > 0.005} {
  fail [format "floorplan utilization %.4f, target %s" $utilization $::env(FLOORPLAN_UTILIZATION)]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "outline %.3f x %.3f um, L %.1f um2, floorplan utilization %.4f, placed %.4f" \
  $width $height $area $utilization [expr {$placed_area / $area}]]

# NOTCH
# Nothing of the block may enter the notch, on any layer.
set notch_left [ord::microns_to_dbu $notch_x]
set notch_bottom [ord::microns_to_dbu $notch_y]
proc in_notch {x0 y0 x1 y1} {
  global notch_left notch_bottom
  return [expr {$x1 > $notch_left && $y1 > $notch_bottom}]
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "[$net getName] shape on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders "wire of [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
# The notch is kept by a placement blockage and obstructions on every routing
# layer, which must cover it whole.
set covered {}
set notch_right [$die xMax]
set notch_top [$die yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom && [$box xMax] >= $notch_right && [$box yMax] >= $notch_top} {
    lappend covered placement
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom && [$box xMax] >= $notch_right && [$box yMax] >= $notch_top} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {placement M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} {
    fail "the notch has no $layer keep-out"
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] objects in the notch, first: [lrange $intruders 0 4]"
}

# MACROS
# Orientation, halo and the channel in front of each pin edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, 12 expected"
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set cell_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "$name in orientation $orient"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cell_boxes {
    lassign $cell x0 y0 x1 y1 inst
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      fail "[$inst getName] inside the halo of $name"
      break
    }
  }

  # Pins face west in R0 and MX, east in MY and R180.
  set facing_east [expr {$orient in {MY R180}}]
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$facing_east} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$gap >= 0 && $gap < $channel} {
      fail [format "pin channel of %s is %.2f um wide" $name [um $gap]]
    }
  }
}

# PINS
# Edge, layer and position of every signal pin.
set pin_rules {
  obs_*         west_upper
  ref_*         west_lower
  trigger       west_middle
  smp_clk       west_middle
  smp_rst_n     west_middle
  coef_*        notch_north
  core_clk      south_elbow
  *             south
}
set corner_reach 30.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x0 <= 0.001} {
    set edge west
  } elseif {$y0 <= 0.001} {
    set edge south
  } elseif {abs($x1 - $notch_x) < 0.001 && $y > $notch_y} {
    set edge notch_west
  } elseif {abs($y1 - $notch_y) < 0.001 && $x > $notch_x} {
    set edge notch_north
  } else {
    set edge other
  }
  set expected ""
  if {[regexp {^coef_data\[(\d+)\]$} $name -> bit] && $bit < 32} {
    set expected notch_west
  }
  foreach {pattern rule} $pin_rules {
    if {$expected ne ""} {
      break
    }
    if {[string match $pattern $name]} {
      set expected $rule
      break
    }
  }
  switch $expected {
    west_upper {set ok [expr {$edge eq "west" && $y > $height / 2}]}
    west_lower {set ok [expr {$edge eq "west" && $y < $height / 2}]}
    west_middle {set ok [expr {$edge eq "west" && abs($y - $height / 2) < 0.1 * $height}]}
    notch_west {set ok [expr {$edge eq "notch_west" && $y - $notch_y < $corner_reach}]}
    notch_north {set ok [expr {$edge eq "notch_north" && $x - $notch_x < $corner_reach}]}
    south_elbow {set ok [expr {$edge eq "south" && $x < $notch_x}]}
    south {set ok [expr {$edge eq "south"}]}
  }
  if {!$ok} {
    fail [format "%s on %s at (%.2f, %.2f), expected %s" $name $edge $x $y $expected]
  }
  set allowed [expr {$edge in {west notch_west} ? {M4 M6} : {M5 M7}}]
  if {$layer ni $allowed} {
    fail "$name on $layer, expected one of $allowed for its edge"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry supply only.
regexp {^M(\d+)-M(\d+)$} $::env(SIGNAL_LAYERS) -> lowest highest
if {$highest > 7} {
  fail "signal routing reaches M$highest"
}
regexp {^M(\d+)-M(\d+)$} $::env(CLOCK_LAYERS) -> lowest highest
if {$highest > 7} {
  fail "clock routing reaches M$highest"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]]} {
    fail "signal net [$net getName] has special wires"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through flops of one domain,
# or through a lockup latch where the domain changes, and ends on no first stage.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

set first_stages [scan_first_stages $build_dir/synchronizers.txt]
set chain_count $::env(SCAN_CHAINS)
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set last ""
  set after_lockup 0
  set ok 1
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $index forks or breaks after [llength $domains] flops ([llength $sinks] scan sinks)"
      set ok 0
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$index\]"} {
        fail "chain $index ends on [$sink getName]"
      }
      break
    }
    set master [[$sink getMaster] getName]
    if {[string match DLL* $master]} {
      set after_lockup 1
      set net [[$sink findITerm Q] getNet]
      continue
    }
    set domain [scan_clock_domain $sink]
    if {[llength $domains] && $domain ne [lindex $domains end] && !$after_lockup} {
      fail "chain $index changes from [lindex $domains end] to $domain at [$sink getName] without a lockup latch"
    }
    set after_lockup 0
    lappend domains $domain
    dict incr on_chain [$sink getName]
    set last $sink
    incr length
    set net [[$sink findITerm QN] getNet]
    if {$length > 100000} {
      fail "chain $index loops"
      set ok 0
      break
    }
  }
  if {$ok && $last ne "" && [dict exists $first_stages $last]} {
    fail "chain $index ends on the synchronizer first stage [scan_name $last]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      fail "scan flop [$inst getName] is on several chains"
    }
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chain lengths are unbalanced: $lengths"
}
puts "scan: $chain_count chains over $scan_flops flops, lengths $lengths"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
