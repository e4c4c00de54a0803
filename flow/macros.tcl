set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set south_strip $::env(MACRO_SOUTH_STRIP)

proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "macros: $count of $master named $pattern expected, [llength $found] found"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Places a macro at or just east of x and returns its east edge as placed, after
# place_macro has put its pins on track.
proc put_macro {inst x y orientation {round_x ceil}} {
  if {$round_x eq "ceil"} {
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  } else {
    set x [snap $x 0.054]
  }
  place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.27]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
  if {$round_x eq "ceil" && $west < $x - 1e-6} {
    return [put_macro $inst [expr {$x + 0.054}] $y $orientation]
  }
  return $east
}

# The kit's macros have all pins on their west edge in R0 and their clock pins at
# the top. R180 faces them east and MX keeps them west, both with the clock at the bottom.
set fifo_obs [find_macros fakeregfile_64x64 u_fifo_obs.* 1]
set fifo_ref [find_macros fakeregfile_64x64 u_fifo_ref.* 1]
set obs_rams [find_macros fakeram_256x128 u_obs_ram* 4]
set ref_rams [find_macros fakeram_256x128 u_ref_ram* 2]
set band_rams [find_macros fakeram_256x128 u_band_ram* 2]
set solve_rams [find_macros fakeram_256x64 u_solve_ram* 2]
lassign [macro_size $fifo_obs] fifo_width fifo_height
lassign [macro_size [lindex $obs_rams 0]] ram_width ram_height
lassign [macro_size [lindex $solve_rams 0]] solve_width solve_height

# WEST STRIP
# Both FIFOs sit on the west edge facing east, one each side of the middle, with
# their clock pins towards smp_clk. A pin channel separates them from the RAMs.
set middle_gap 4.0
put_macro $fifo_obs 0 [expr {$height / 2 + $middle_gap}] R180
put_macro $fifo_ref 0 [expr {$height / 2 - $middle_gap - $fifo_height}] MY
set west_strip [expr {ceil(($fifo_width + $channel) / 0.054) * 0.054}]

# CAPTURE BANK
# Two mirrored pairs, each facing its own pin channel, with the backs of the
# inner RAMs abutting. Two RAM rows with the south strip need 180 um: below that
# the second pair moves to the east arm and the south strip under the elbow RAMs
# shrinks to what is left.
proc place_pair {pair x y} {
  global channel
  set east [put_macro [lindex $pair 0] $x $y R180]
  return [put_macro [lindex $pair 1] [expr {$east + $channel}] $y MX]
}
set bank_y [expr {$height - $ram_height}]
set bank_east [place_pair [lrange $obs_rams 0 1] $west_strip $bank_y]
set stacked [expr {$height >= 180.0}]
set elbow_y $south_strip
if {$stacked} {
  place_pair [lrange $obs_rams 2 3] $bank_east $bank_y
} else {
  set elbow_y [expr {min($south_strip, floor(($bank_y - 2 * $halo - $ram_height) / 0.27) * 0.27)}]
  if {$elbow_y < 0} {
    error "macros: the west arm is too low for two RAM rows"
  }
}

# ELBOW
# Reference RAMs west and band RAMs east of the lane region, all pins facing it.
# The region holds the lanes at 55% density and may reach into the east arm.
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[string match $::env(FLOORPLAN_LANE_PATTERN) [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {$lane_area == 0.0} {
  error "macros: no lane cells match $::env(FLOORPLAN_LANE_PATTERN)"
}
set lane_width [expr {max(2 * $channel, $lane_area / (0.55 * $ram_height))}]

set x $west_strip
foreach ram $ref_rams {
  set x [expr {[put_macro $ram $x $elbow_y R180] + $channel}]
}
set x [expr {$x - $channel + $lane_width}]
foreach ram $band_rams {
  set x [expr {[put_macro $ram $x $elbow_y MX] + $channel}]
}
puts [format "macros: lane region %.1f um wide for %.0f um2 of lane cells" $lane_width $lane_area]

if {!$stacked} {
  set pair_x [expr {max($x, $notch_x + $channel)}]
  set pair_east [place_pair [lrange $obs_rams 2 3] $pair_x $south_strip]
  if {$pair_east + $channel > $width - $solve_width} {
    error "macros: the east arm is too narrow for the second capture pair"
  }
}

# EAST ARM
# The solve RAMs stand on the east edge facing the solver.
set y $south_strip
foreach ram $solve_rams {
  put_macro $ram [expr {$width - $solve_width}] $y MX floor
  set y [expr {$y + $solve_height + 2 * $halo}]
}

# HALOS AND TAPS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
  }
}
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# SHORT ROWS
# Rows cut short beside a macro can miss their taps: each gets one at its start,
# and a row too short for anything else is removed.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set taps [dict get $taps_by_row [$box yMin]]
  }
  set covered 0
  foreach x $taps {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  if {[$box dx] < 4 * [$tap_master getWidth]} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "macros: $added taps added in short rows, $removed short rows removed"
