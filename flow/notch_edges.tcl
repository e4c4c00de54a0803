# NOTCH EDGES IN ROUTING
# The notch is an obstruction on every layer, and the gcells along its two edges
# lie partly inside it. The global router gave such gcells guides on the upper
# layers, and in run 008 the detailed router left an M5 end-of-line spacing
# marker against the notch's lower edge, at the via of an M6 guide that ran along
# the gcell row across that edge, after 64 iterations and a full DRC round. The
# part of those gcells that lies inside the die is therefore obstructed on
# ROUTE_NOTCH_LAYERS, so that the global router sees no capacity there and the
# edge of what the routers may use falls on a gcell boundary. In run 009, whose
# first strips left out the port rows altogether, the marker came back between
# two ports of the lower edge, under an M6 guide along the same row; its second
# strips covered both edges whole on every layer, with a window ROUTE_NOTCH_PIN_WINDOW
# um wider than each port on each side, and the detailed router then stood at
# 136 spacing markers after 22 iterations, 74 on M5 and 61 on M4 (and 1 on
# M3): about two for each port on its own layer, M5 along the lower edge and
# M4 along the west edge, read from the counts by layer. The layer that an
# edge's ports use is therefore left free along that edge, since it runs across
# the edge; the other layers keep the strips and the windows, so that no upper
# layer that runs along an edge is free there. M2 and M3 stay free, so that the
# cells under the strips keep their pin access. The global router's region
# adjustment (set_global_routing_region_adjustment) was tried first, on strips
# 0.1 to 0.6 um deep and on whole gcells, and left the guides of run 008
# unchanged.

proc notch_box {block} {
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] &&
        [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "notch_edges: no M4 obstruction at the die's north-east corner"
}

# The shapes of the ports on the notch's lower edge (axis y) or its west edge
# (axis x), as {xMin yMin xMax yMax layer} in dbu.
proc notch_port_boxes {block axis edge} {
  set boxes {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {($axis eq "y" && [$box yMax] == $edge) || ($axis eq "x" && [$box xMax] == $edge)} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "notch_edges: no ports on the notch edge at $axis = $edge"
  }
  return $boxes
}

# ROUTE_NOTCH_LAYERS less the layers of the given port shapes, as layer objects.
proc strip_layers {tech boxes edge_name} {
  set port_layers [lsort -unique [lmap box $boxes {lindex $box 4}]]
  set layers {}
  foreach name $::env(ROUTE_NOTCH_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "notch_edges: no layer $name"
    }
    if {$name ni $port_layers} {
      lappend layers $layer
    }
  }
  if {[llength $layers] == 0} {
    error "notch_edges: the ports of the $edge_name edge use every layer of ROUTE_NOTCH_LAYERS"
  }
  return [list $port_layers $layers]
}

# The parts of [low, high] that lie outside every window, for windows given as
# {from to} pairs.
proc subtract_windows {low high windows} {
  set parts {}
  set from $low
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window window_low window_high
    if {$window_low > $from} {
      lappend parts [list $from [expr {min($window_low, $high)}]]
    }
    set from [expr {max($from, $window_high)}]
  }
  if {$from < $high} {
    lappend parts [list $from $high]
  }
  return $parts
}

# The gcell grid starts at the die's origin with a pitch of ROUTE_GCELL_SIZE um;
# check_notch_gcells compares it with the grid that the global router made.
proc gcell_floor {value} {
  set pitch [ord::microns_to_dbu $::env(ROUTE_GCELL_SIZE)]
  return [expr {($value / $pitch) * $pitch}]
}

proc reserve_notch_edges {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [notch_box $block] notch_x notch_y die_x die_y
  set clearance [ord::microns_to_dbu $::env(ROUTE_NOTCH_PIN_WINDOW)]
  set strip_y [gcell_floor $notch_y]
  set strip_x [gcell_floor $notch_x]
  if {$strip_y == $notch_y || $strip_x == $notch_x} {
    error "notch_edges: a notch edge lies on a gcell boundary; the strips are not needed"
  }

  # Along the lower edge the strip runs in x from the notch's corner to the die's
  # east edge, and along the west edge in y from the corner to the die's north
  # edge, with a window at each port on every layer that the strip obstructs.
  set south_ports [notch_port_boxes $block y $notch_y]
  set west_ports [notch_port_boxes $block x $notch_x]
  set south_windows [lmap box $south_ports {
    list [expr {[lindex $box 0] - $clearance}] [expr {[lindex $box 2] + $clearance}]
  }]
  set west_windows [lmap box $west_ports {
    list [expr {[lindex $box 1] - $clearance}] [expr {[lindex $box 3] + $clearance}]
  }]
  lassign [strip_layers $tech $south_ports lower] south_free south_layers
  lassign [strip_layers $tech $west_ports west] west_free west_layers
  set pieces 0
  foreach part [subtract_windows $notch_x $die_x $south_windows] {
    foreach layer $south_layers {
      odb::dbObstruction_create $block $layer [lindex $part 0] $strip_y [lindex $part 1] $notch_y
    }
    incr pieces
  }
  foreach part [subtract_windows $notch_y $die_y $west_windows] {
    foreach layer $west_layers {
      odb::dbObstruction_create $block $layer $strip_x [lindex $part 0] $notch_x [lindex $part 1]
    }
    incr pieces
  }
  puts [format "route: notch edges obstructed in %d pieces, %.3f um deep along the lower edge on %s (%s left free for its %d ports) and %.3f um along the west edge on %s (%s left free for its %d ports)" \
    $pieces [ord::dbu_to_microns [expr {$notch_y - $strip_y}]] [lmap layer $south_layers {$layer getName}] $south_free [llength $south_ports] \
    [ord::dbu_to_microns [expr {$notch_x - $strip_x}]] [lmap layer $west_layers {$layer getName}] $west_free [llength $west_ports]]
}

proc check_notch_gcells {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "notch_edges: no gcell grid after global routing"
  }
  set pitch [ord::microns_to_dbu $::env(ROUTE_GCELL_SIZE)]
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    if {[lindex $lines 0] != 0 || [lindex $lines 1] - [lindex $lines 0] != $pitch} {
      error "notch_edges: the gcell grid in $axis starts at [lindex $lines 0] with a pitch of\
        [expr {[lindex $lines 1] - [lindex $lines 0]}] dbu, not at 0 with $pitch"
    }
  }
  puts "route: gcell grid at a pitch of $::env(ROUTE_GCELL_SIZE) um from the origin, as the notch strips assume"
}
