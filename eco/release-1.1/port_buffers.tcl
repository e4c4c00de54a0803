# CLOCK PORT BUFFERS ON THE ROUTED DATABASE
# A clock port whose first cell stands far from it leaves the input driver (the
# SDC's BUFx4 driving cell) to drive the whole wire. hclk enters at x = 2.0 um
# on the south edge and its mux stands at x = 76.3 um, so in run 010 the mux's
# hclk input read 78.7 ps at SS against the SDC's 75 ps clock-path limit. The
# tree stage buffers core_clk and smp_clk at their ports; here a buffer goes in
# beside each port of ECO_PORT_BUFFERS on the routed database, in the nearest
# gap of the rows that is at least ECO_NEIGHBOUR_HALO um clear of every cell on
# both sides, so that no placed cell moves and no neighbour's pin access
# changes. Returns the nets that the buffers changed, whose wires are removed.

proc placed_boxes_in_row {block y_low y_high} {
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $y_high && [$box yMax] > $y_low} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# The legal origin nearest to (x, y) for a cell of the given width, as
# {distance x y orient}, in rows whose bottom lies within search um of y.
proc nearest_gap {block width x y halo search} {
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $search} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_x [$row_box xMin]
    set free_from $row_x
    set boxes [placed_boxes_in_row $block $row_y [$row_box yMax]]
    lappend boxes [list [$row_box xMax] [$row_box xMax]]
    foreach box $boxes {
      lassign $box box_low box_high
      set low [expr {$free_from == $row_x ? $row_x : $free_from + $halo}]
      set high [expr {$box_low == [$row_box xMax] ? $box_low - $width : $box_low - $halo - $width}]
      # Snap up to the site grid, then take the site nearest to x inside [low, high].
      set low [expr {$row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width}]
      if {$low <= $high} {
        set want [expr {min(max($x - $width / 2, $low), $high)}]
        set want [expr {$row_x + (($want - $row_x) / $site_width) * $site_width}]
        if {$want < $low} {
          set want $low
        }
        set distance [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $want $row_y [$row getOrient]]
        }
      }
      set free_from [expr {max($free_from, $box_high)}]
    }
  }
  if {$best eq ""} {
    error "port buffers: no gap for a cell of [ord::dbu_to_microns $width] um within\
      [ord::dbu_to_microns $search] um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return $best
}

proc buffer_clock_ports {ports master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port buffers: no cell $master_name"
  }
  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
  set changed {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port buffers: no port $port"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      error "port buffers: port $port drives no cell"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [nearest_gap $block [$master getWidth] $x $y $halo [ord::microns_to_dbu 10]] distance gap_x gap_y orient

    set name u_${port}_port_buffer
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setOrient $orient
    $buffer setLocation $gap_x $gap_y
    $buffer setPlacementStatus FIRM
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType [$net getSigType]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $buffered
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net $buffered
    puts [format "port buffers: %s at (%.3f, %.3f) um, %.3f um from port %s, drives %d pins" $name \
      [ord::dbu_to_microns $gap_x] [ord::dbu_to_microns $gap_y] [ord::dbu_to_microns $distance] $port [llength $loads]]
  }
  return $changed
}

# HOLD DELAY CELLS ON THE ROUTED DATABASE
# A named input pin gets a delay cell ahead of it, in the nearest gap clear of
# its neighbours as for the port buffers. For a miss that no Vt swap can mend
# (ECO_HOLD_PINS, whose reasons flow/backend.mk gives). Returns the nets that
# changed, whose wires are removed.
proc delay_hold_pins {pins master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "hold pins: no cell $master_name"
  }
  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
  set changed {}
  set index 0
  foreach pin $pins {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      error "hold pins: no cell for $pin"
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "hold pins: $pin is not a connected pin"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_gap $block [$master getWidth] $x $y $halo [ord::microns_to_dbu 10]] distance gap_x gap_y orient

    set name u_hold_delay_$index
    set cell [odb::dbInst_create $block $master $name]
    $cell setOrient $orient
    $cell setLocation $gap_x $gap_y
    $cell setPlacementStatus FIRM
    set delayed [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $delayed
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net $delayed
    puts [format "hold pins: %s (%s) at (%.3f, %.3f) um, %.3f um from %s" $name $master_name \
      [ord::dbu_to_microns $gap_x] [ord::dbu_to_microns $gap_y] [ord::dbu_to_microns $distance] $pin]
    incr index
  }
  return $changed
}

# LEAF SPLITS ON THE ROUTED DATABASE
# Named clock pins leave their leaf for a new buffer of the given cell, fed from
# the leaf's own input net and placed in the nearest gap to their centroid, so
# that the leaf's far sinks get a short net of their own (ECO_LEAF_SPLITS, pairs
# of pin and present leaf driver, whose reasons flow/backend.mk gives). A pin
# not on its named leaf stops the stage. Returns the nets that changed.
proc split_leaves {pairs master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "leaf splits: no cell $master_name"
  }
  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
  set groups [dict create]
  foreach {pin leaf} $pairs {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      error "leaf splits: no cell for $pin"
    }
    set iterm [$inst findITerm [file tail $pin]]
    set driver [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne $leaf} {
      error "leaf splits: $pin is not on $leaf"
    }
    dict lappend groups $leaf $iterm
  }

  set changed {}
  set index 0
  dict for {leaf iterms} $groups {
    set leaf_inst [$block findInst $leaf]
    set leaf_net [[$leaf_inst findITerm Y] getNet]
    set input_net [[$leaf_inst findITerm A] getNet]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    lassign [nearest_gap $block [$master getWidth] $x $y $halo [ord::microns_to_dbu 10]] distance gap_x gap_y orient

    set name u_leaf_split_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setOrient $orient
    $buffer setLocation $gap_x $gap_y
    $buffer setPlacementStatus FIRM
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
    }
    foreach net [list $input_net $leaf_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend changed $input_net $leaf_net $split_net
    puts [format "leaf splits: %s at (%.3f, %.3f) um takes %d pins from %s" $name \
      [ord::dbu_to_microns $gap_x] [ord::dbu_to_microns $gap_y] [llength $iterms] $leaf]
    incr index
  }
  return $changed
}
