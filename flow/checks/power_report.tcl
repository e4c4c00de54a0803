set power_corner $::env(POWER_CORNER)
set build_dir $::env(BUILD_DIR)
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
# The specification's power for each macro instance, added to its view's
# (Limits, power.macro_mw): master and milliwatts in pairs.
set macro_mw $::env(POWER_MACRO_MW)
if {[llength $macro_mw] == 0 || [llength $macro_mw] % 2} {
  error "power_report: POWER_MACRO_MW '$macro_mw' is not pairs of a master and milliwatts"
}

# ONE CORNER
# The platform script reads the SS and FF views. This session takes its SS list
# with the process of its own corner, so that the library list stays in one place.
# The macros have one typical view, which stands in at every corner. OpenSTA takes
# no activity on the outputs of a macro whose read arc is clocked and has no
# function, nor on the buffers behind them, so the macros are read from copies in
# which that arc is combinational. No timing is reported from these copies.
set power_dir [file dirname $report_file]
rename define_corners define_all_corners
proc define_corners {args} {}
rename read_liberty read_liberty_of_corner
proc read_liberty {option library_corner file_name} {
  if {$library_corner ne "slow"} {
    return
  }
  if {[string match fake* [file tail $file_name]]} {
    set input [open $file_name]
    set text [read $input]
    close $input
    set copy $::power_dir/[file tail $file_name]
    set output [open $copy w]
    puts -nonewline $output [string map {"timing_type : rising_edge;" "timing_type : combinational;"} $text]
    close $output
    read_liberty_of_corner $copy
  } else {
    read_liberty_of_corner [string map [list _SS_ _${::power_corner}_] $file_name]
  }
}
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/modes.tcl
rename read_liberty ""
rename read_liberty_of_corner read_liberty
rename define_corners ""
rename define_all_corners define_corners
foreach other {TT SS FF} {
  if {$other ne $power_corner && [llength [get_libs -quiet *_${other}_*]]} {
    error "power_report: Liberty of $other is loaded"
  }
}

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_mode_constraints func

# The kit's extraction rules hold one RC corner, so the flow's SPEF serves every corner.
read_spef $build_dir/6_final.spef

# ACTIVITY
# Pins of the clock network may take the activity of their clock. Only the outputs
# of the clock tree's dummy loads, which have no net, may miss.
read_saif -scope oeq_tb/dut $activity_file
report_activity_annotation
array set origins {}
set missing {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {[$pin net] eq "NULL"} {
      set origin unconnected
    } elseif {$origin ni {saif clock}} {
      lappend missing "[get_full_name $pin] ($origin)"
    }
    incr origins($origin)
  }
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 9] "\n"]
  error "power_report: [llength $missing] pins without activity from $activity_file"
}
report_power

# DOMAINS
# Each cell counts once: the macros, then the clock network of each clock and the
# registers of each functional clock. Other logic goes with the clock of the
# registers that it feeds, or, where those run on several clocks or there are none,
# with the clock of the registers that feed it. Logic left over after that counts as
# crossing if several clocks share it, and as other if none reaches it. The register
# search ignores case analysis, so scan_clk would claim every scan flop and is left
# out of it: in functional mode only its own tree belongs to it.
set clock_names {core_clk smp_clk hclk}
array set group_of {}
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  set group_of([get_full_name $inst]) macros
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set name [get_full_name [$pin instance]]
  foreach clock [get_property $pin clocks] {
    if {![info exists group_of($name)]} {
      set group_of($name) [get_name $clock]
    }
  }
}
foreach clock_name $clock_names {
  foreach inst [all_registers -clock $clock_name -cells] {
    set name [get_full_name $inst]
    if {![info exists group_of($name)]} {
      set group_of($name) $clock_name
    }
  }
}

proc clocks_of_cone {direction clock_names} {
  upvar 1 group_of group_of
  array set clocks {}
  foreach clock_name $clock_names {
    if {$direction eq "capture"} {
      set pins [all_registers -clock $clock_name -data_pins]
      set cone [expr {[llength $pins] ? [get_fanin -to $pins -flat -only_cells] : {}}]
    } else {
      set pins [all_registers -clock $clock_name -output_pins]
      set cone [expr {[llength $pins] ? [get_fanout -from $pins -flat -only_cells] : {}}]
    }
    foreach inst $cone {
      set name [get_full_name $inst]
      if {![info exists group_of($name)]} {
        lappend clocks($name) $clock_name
      }
    }
  }
  return [array get clocks]
}
array set captured [clocks_of_cone capture $clock_names]
array set launched [clocks_of_cone launch $clock_names]
foreach name [lsort -unique [concat [array names captured] [array names launched]]] {
  set capture_clocks [expr {[info exists captured($name)] ? [lsort -unique $captured($name)] : {}}]
  set launch_clocks [expr {[info exists launched($name)] ? [lsort -unique $launched($name)] : {}}]
  if {[llength $capture_clocks] == 1} {
    set group_of($name) $capture_clocks
  } elseif {[llength $launch_clocks] == 1} {
    set group_of($name) $launch_clocks
  } else {
    set group_of($name) crossing
  }
}

# SUMS
set groups [concat $clock_names scan_clk crossing other macros]
foreach group $groups {
  foreach part {cells internal switching leakage total} {
    set sum($group,$part) 0.0
  }
}
set scene [sta::cmd_scene]
set physical 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    incr physical
    continue
  }
  set name [get_full_name $inst]
  set group [expr {[info exists group_of($name)] ? $group_of($name) : "other"}]
  set values [sta::instance_power $inst $scene]
  set sum($group,cells) [expr {$sum($group,cells) + 1}]
  foreach part {internal switching leakage total} value $values {
    set sum($group,$part) [expr {$sum($group,$part) + $value}]
  }
  if {$group eq "macros"} {
    set master [get_property $inst ref_name]
    if {![info exists macro_power($master)]} {
      set macro_power($master) 0.0
    }
    lappend macro_cells($master) $name
    set macro_power($master) [expr {$macro_power($master) + [lindex $values 3]}]
  }
}
set grand_total 0.0
foreach group $groups {
  set grand_total [expr {$grand_total + $sum($group,total)}]
}
set design_total [lindex [sta::design_power $scene] 3]
if {abs($grand_total - $design_total) > 1e-3 * $design_total} {
  error "power_report: the groups add up to $grand_total W, the design to $design_total W"
}
set added_total 0.0
foreach master [array names macro_cells] {
  if {![dict exists $macro_mw $master]} {
    error "power_report: the specification gives no power for macro $master"
  }
  set added($master) [expr {[llength $macro_cells($master)] * [dict get $macro_mw $master] * 1e-3}]
  set added_total [expr {$added_total + $added($master)}]
}

# REPORT
proc milliwatts {watts} {
  format %.2f [expr {$watts * 1e3}]
}
set pin_counts {}
foreach origin [lsort [array names origins]] {
  lappend pin_counts "$origins($origin) $origin"
}
set report [open $report_file w]
puts $report "Power at $power_corner in functional mode, $build_dir/6_final.odb with $build_dir/6_final.spef"
puts $report "Activity: $activity_file"
puts $report "Pins: [join $pin_counts {, }]"
puts $report ""
puts $report [format "%-10s %7s %10s %10s %10s %10s" group cells internal switching leakage "total mW"]
foreach group $groups {
  puts $report [format "%-10s %7d %10s %10s %10s %10s" $group [expr {int($sum($group,cells))}] \
    [milliwatts $sum($group,internal)] [milliwatts $sum($group,switching)] [milliwatts $sum($group,leakage)] \
    [milliwatts $sum($group,total)]]
}
puts $report [format "%-10s %7s %10s %10s %10s %10s" "from views" "" "" "" "" [milliwatts $grand_total]]
puts $report [format "%-10s %7d %10s %10s %10s %10s" "macro_mw" [expr {int($sum(macros,cells))}] "" "" "" [milliwatts $added_total]]
puts $report [format "%-10s %7s %10s %10s %10s %10s" total "" "" "" "" [milliwatts [expr {$grand_total + $added_total}]]]
puts $report "($physical physical cells without a power view)"
puts $report ""
puts $report "Macros, an estimate from the typical views of the fake macros, read at every corner,"
puts $report "and the specification's figure for each instance (Limits, power.macro_mw), added as sign-off adds it:"
foreach master [lsort [array names macro_cells]] {
  puts $report [format "  %-20s %2d instances %8s mW from the view, %8s mW added" $master [llength $macro_cells($master)] \
    [milliwatts $macro_power($master)] [milliwatts $added($master)]]
}
puts $report ""
close $report
puts "power report: $report_file"
