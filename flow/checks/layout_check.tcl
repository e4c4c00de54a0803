source $::env(FLOW_DIR)/platform.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# The check must be seen to reject a bad input: this takes one cell off VDD.
if {[info exists ::env(CHECK_DISCONNECT_SUPPLY)]} {
  set inst [$block findInst $::env(CHECK_DISCONNECT_SUPPLY)]
  [$inst findITerm VDD] disconnect
  puts "disconnected VDD of $::env(CHECK_DISCONNECT_SUPPLY)"
}

# STANDARD CELLS
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# MACROS
# Inside the die, on the manufacturing grid, and clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid at ($x, $y)"
  }
  if {[$macro getPlacementStatus] eq "UNPLACED"} {
    fail "$name is not placed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] &&
        [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLY
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  fail "[llength $open_supplies] supply pins are not connected, first: [lrange $open_supplies 0 4]"
}

if {$failures} {
  puts "layout check: $failures failures"
  exit 1
}
puts "layout check: passed"
