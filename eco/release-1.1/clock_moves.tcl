# CLOCK PIN MOVES
# Moves holds triples: a clock pin, the tree cell that drives it now, and the
# tree cell that is to drive it. A pin that is not on the first cell's output
# net stops the stage, so the moves apply only to the tree they were read from.
# With timed set, each pin's late arrival before the move is logged. Returns
# the nets that the moves changed.
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc move_clock_pins {moves {timed 1}} {
  if {[llength $moves] % 3 != 0} {
    error "clock moves: need triples of pin, present driver and new driver"
  }
  set block [ord::get_db_block]
  set changed [dict create]
  foreach {pin_name from_name to_name} $moves {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "clock moves: clock pin $pin_name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set from_inst [$block findInst $from_name]
    set to_inst [$block findInst $to_name]
    if {$from_inst eq "NULL" || $to_inst eq "NULL"} {
      error "clock moves: tree cell $from_name or $to_name not found"
    }
    set from_net [clock_output_net $from_inst]
    set to_net [clock_output_net $to_inst]
    if {$from_net eq "NULL" || [$iterm getNet] ne $from_net} {
      error "clock moves: $pin_name is not driven by $from_name"
    }
    set message "clock moves: $pin_name moved from $from_name to $to_name"
    if {$timed} {
      append message [format " (late arrival %.1f ps before)" [get_property $pin arrival_max_rise]]
    }
    $iterm disconnect
    $iterm connect $to_net
    dict set changed [$from_net getName] $from_net
    dict set changed [$to_net getName] $to_net
    puts $message
  }
  return [dict values $changed]
}
