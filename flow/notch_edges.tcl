# NOTCH EDGES IN ROUTING
# The notch is an obstruction on every layer, and the gcells along its two edges
# lie partly inside it. The global router gave such gcells guides on the upper
# layers, and in run 008 the detailed router left an M5 end-of-line spacing
# marker against the notch's lower edge, at the via of an M6 guide that ran along
# the gcell row across that edge, after 64 iterations and a full DRC round. The
# part of those gcells that lies inside the die is therefore obstructed on
# ROUTE_NOTCH_LAYERS, so that the global router sees no capacity there and the
# edge of what the routers may use falls on a gcell boundary. The strips leave
# out the port rows on the edges, with ROUTE_NOTCH_PIN_CLEARANCE um on each side,
# since the ports must stay reachable. M2 and M3 stay free, so that the cells
# under the strips keep their pin access. The global router's region adjustment
# (set_global_routing_region_adjustment) was tried first, on strips 0.1 to 0.6 um
# deep and on whole gcells, and left the guides of run 008 unchanged.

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

# The span [low, high] in dbu, along the edge, of the ports whose shapes touch
# the notch's lower edge (axis y) or its west edge (axis x).
proc notch_port_span {block axis edge} {
  set low Inf
  set high -Inf
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {$axis eq "y" && [$box yMax] == $edge} {
          set low [expr {min($low, [$box xMin])}]
          set high [expr {max($high, [$box xMax])}]
        } elseif {$axis eq "x" && [$box xMax] == $edge} {
          set low [expr {min($low, [$box yMin])}]
          set high [expr {max($high, [$box yMax])}]
        }
      }
    }
  }
  if {$low == Inf} {
    error "notch_edges: no ports on the notch edge at $axis = $edge"
  }
  return [list $low $high]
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
  set clearance [ord::microns_to_dbu $::env(ROUTE_NOTCH_PIN_CLEARANCE)]
  lassign [notch_port_span $block y $notch_y] south_low south_high
  lassign [notch_port_span $block x $notch_x] west_low west_high
  set strip_y [gcell_floor $notch_y]
  set strip_x [gcell_floor $notch_x]
  if {$strip_y == $notch_y || $strip_x == $notch_x} {
    error "notch_edges: a notch edge lies on a gcell boundary; the strips are not needed"
  }

  # The lower edge east of its ports, and the west edge north of its ports.
  set strips [list \
    [list [expr {$south_high + $clearance}] $strip_y $die_x $notch_y] \
    [list $strip_x [expr {$west_high + $clearance}] $notch_x $die_y]]
  foreach strip $strips {
    foreach name $::env(ROUTE_NOTCH_LAYERS) {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "notch_edges: no layer $name"
      }
      odb::dbObstruction_create $block $layer {*}$strip
    }
    puts [format "route: notch edge strip (%.3f %.3f) to (%.3f %.3f) um obstructed on %s" \
      {*}[lmap value $strip {ord::dbu_to_microns $value}] $::env(ROUTE_NOTCH_LAYERS)]
  }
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
