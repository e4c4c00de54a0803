# TIMING VIEWS
# The platform script loads the slow and fast corners. Sign-off holds clock-pin
# slew to its bar at the typical corner, so a third corner with the TT views is
# defined here around the platform script's own call.
rename define_corners define_platform_corners
proc define_corners {args} {
  define_platform_corners {*}$args typical
}
source $::env(FLOW_DIR)/platform.tcl
rename define_corners ""
rename define_platform_corners define_corners
foreach vt $vt_list {
  dict for {group date} $lib_dates {
    read_liberty -corner typical $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib
  }
}
foreach macro $macro_names {
  read_liberty -corner typical $platform_dir/lib/NLDM/$macro.lib
}
source $::env(FLOW_DIR)/reports.tcl

set build_dir $::env(BUILD_DIR)
set failures 0

proc fail {name figure limit} {
  global failures
  puts "FAIL $name: $figure ($limit)"
  incr failures
}

proc judge {name value limit unit figure} {
  if {$value <= $limit} {
    puts "PASS $name: $figure"
  } else {
    fail $name $figure "$limit $unit"
  }
}

# DATABASE
set odb_file $build_dir/6_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
if {![file exists $odb_file]} {
  fail database "$odb_file not found" "a database is needed"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
puts "database: $odb_file"

# CONSTRAINTS
# Insertion, skew and the cell mix are judged in the functional mode. Clock slew
# is judged in every mode, and a session reads one mode only, so the script runs
# itself again with CHECK_SLEW_MODE set for the test modes. The registers behind
# the held root gates are clocked only once time_through_held_gates has run, so
# the SDC is read twice, as in the flow.
set mode func
set slew_only [info exists ::env(CHECK_SLEW_MODE)]
if {$slew_only} {
  set mode $::env(CHECK_SLEW_MODE)
}
puts "mode: $mode"
set ::clock_tree_built 1
read_sdc constraints/oeq_$mode.sdc
time_through_held_gates
read_sdc constraints/oeq_$mode.sdc

# PARASITICS
# The flow extracts one SPEF beside the routed database and reads it at every
# corner. Without it, the wires are estimated as the flow estimates them.
set_flow_parasitics
set spef_file [file rootname $odb_file].spef
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {[file exists $spef_file]} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef_file
  }
  puts "parasitics: $spef_file at every corner"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  if {$routed} {
    estimate_parasitics -global_routing
    puts "parasitics: estimate_parasitics -global_routing (no $spef_file)"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimate_parasitics -placement (no $spef_file, no global route)"
  }
}

# CLOCK SLEW
# Every pin that the clocks reach, from the ports through the controllers,
# buffers, gates and muxes to the register and SRAM clock pins, is held to the
# SDC's clock-path limit at the slow and fast corners. The register and SRAM
# clock pins are also held to the sign-off bar of 60 ps at the typical corner.
proc slew_summary {pins corner limit} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set pin_worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set pin_worst [expr {max($pin_worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
      }
    }
    if {$pin_worst > $limit} {
      incr over
    }
    if {$pin_worst > $worst} {
      set worst $pin_worst
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $over]
}

set tree_pins {}
set sink_pins {}
foreach pin [concat [get_pins *] [lmap port [get_ports *] {sta::get_port_pin $port}]] {
  if {[sta::is_clock $pin]} {
    lappend tree_pins $pin
    if {[get_property $pin is_register_clock]} {
      lappend sink_pins $pin
    }
  }
}

set sdc_file [file tempfile sdc_name .sdc]
close $sdc_file
write_sdc $sdc_name
set channel [open $sdc_name]
set sdc_limits {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+)} $line -> value]} {
    lappend sdc_limits $value
  }
}
close $channel
file delete $sdc_name
# The check must be seen to fail: a lower limit here makes the trees miss it.
if {[info exists ::env(CHECK_CLOCK_SLEW_LIMIT_PS)]} {
  set sdc_limits [list $::env(CHECK_CLOCK_SLEW_LIMIT_PS)]
  puts "clock slew limit set to $::env(CHECK_CLOCK_SLEW_LIMIT_PS) ps by CHECK_CLOCK_SLEW_LIMIT_PS"
}
if {![llength $tree_pins]} {
  fail clock_slew_$mode "no clock pins found" "a built tree is needed"
} elseif {![llength $sdc_limits]} {
  fail clock_slew_$mode "the SDC sets no max_transition -clock_path" "a clock-path limit is needed"
} else {
  set slew_limit [expr {double([tcl::mathfunc::min {*}$sdc_limits])}]
  puts [format "clock slew limit: %.1f ps from the SDC's max_transition, at the slow and fast corners" $slew_limit]
  foreach corner {slow fast} {
    lassign [slew_summary $tree_pins $corner $slew_limit] slew pin over
    judge clock_slew_${mode}_$corner $slew $slew_limit ps \
      [format "%.1f ps at %s, %d of %d clock pins over" $slew $pin $over [llength $tree_pins]]
  }
}
set sink_slew_limit 60.0
if {![llength $sink_pins]} {
  fail sink_slew_${mode}_typical "no register clock pins found" "a built tree is needed"
} else {
  lassign [slew_summary $sink_pins typical $sink_slew_limit] slew pin over
  judge sink_slew_${mode}_typical $slew $sink_slew_limit ps \
    [format "%.1f ps at %s, %d of %d register and SRAM clock pins over" $slew $pin $over [llength $sink_pins]]
}

# SCAN ENABLE
# Each clock controller launches its first capture pulse three functional cycles
# after scan_en falls, a count fixed in the RTL, and every SE pin must be low by
# then. The fall from the port is held to two core_clk periods at the slow
# corner, a period short of the earliest launch. Every mode's SDC holds scan_en
# by case analysis, which hides these paths, so the capture session lifts it
# once its slew check is done.

# Latest falling arrival at a pin at the slow corner, in seconds.
proc slow_fall_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator fall max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq "slow" && ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  return $latest
}

if {$mode eq "capture"} {
  set scan_enable_limit [expr {round(2 * [get_property [get_clocks core_clk] period] * 1000) / 1000.0}]
  # The check must be seen to fail: a lower limit here makes every SE pin miss it.
  if {[info exists ::env(CHECK_SCAN_ENABLE_LIMIT_PS)]} {
    set scan_enable_limit $::env(CHECK_SCAN_ENABLE_LIMIT_PS)
    puts "scan enable limit set to $scan_enable_limit ps by CHECK_SCAN_ENABLE_LIMIT_PS"
  }
  puts "scan enable limit: $scan_enable_limit ps, two core_clk periods, at the slow corner"
  unset_case_analysis [get_ports scan_en]
  sta::find_timing

  # Endpoints reached from the port
  set port_pin [sta::get_port_pin [get_ports scan_en]]
  set reached [dict create]
  foreach pin [sta::find_fanout_pins [list $port_pin] 1 1 0 0 0 1] {
    dict set reached [get_full_name $pin] 1
  }

  # SE pins of the scan flops and clock gates
  # The controllers' own gates tie SE low and are left out.
  set enable_pins {}
  set tied_low 0
  set stray {}
  foreach cell [concat [get_cells -filter "ref_name =~ SDF*" *] [get_cells -filter "ref_name =~ ICG*" *]] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[dict exists $reached [get_full_name $pin]]} {
      lappend enable_pins $pin
    } elseif {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr tied_low
    } else {
      lappend stray [get_full_name $pin]
    }
  }

  # Delay from the port to each pin
  # The port's arrival carries the scan_clk input delay and is taken off. What
  # remains includes the SDC's driving cell.
  set port_arrival [slow_fall_arrival $port_pin]
  set untimed {}
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $enable_pins {
    set arrival [slow_fall_arrival $pin]
    if {$arrival eq "" || $port_arrival eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set delay [expr {($arrival - $port_arrival) * 1e12}]
    if {$delay > $scan_enable_limit} {
      incr over
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_pin [get_full_name $pin]
    }
  }

  if {![llength $enable_pins]} {
    fail scan_enable_slow "no SE pin reached from scan_en ($tied_low tied low)" \
      "every scan flop and clock gate SE pin must be timed"
  } elseif {[llength $stray]} {
    fail scan_enable_slow "[llength $stray] SE pins neither on scan_en nor tied low, first [lindex $stray 0]" \
      "every SE pin must be on scan_en"
  } elseif {[llength $untimed]} {
    fail scan_enable_slow "[llength $untimed] of [llength $enable_pins] SE pins without a falling arrival at the slow corner,\
      first [lindex $untimed 0]" "every SE pin must be timed"
  } else {
    judge scan_enable_slow $worst $scan_enable_limit ps \
      [format "%.1f ps at %s, %d of %d SE pins over, %d tied low" $worst $worst_pin $over [llength $enable_pins] $tied_low]
  }
}

if {$slew_only} {
  puts "slew check: $mode done"
  exit [expr {$failures ? 1 : 0}]
}

# Each test mode in a session of its own, whose verdicts are taken over here.
# The capture session also gives the scan enable verdict.
foreach other {shift capture} {
  set ::env(CHECK_SLEW_MODE) $other
  catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output
  unset ::env(CHECK_SLEW_MODE)
  set finished 0
  set scan_enable_verdict 0
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) } $line]} {
      puts $line
      if {[string match FAIL* $line]} {
        incr failures
      }
    }
    if {[regexp {^scan enable limit} $line]} {
      puts $line
    }
    if {[regexp {^(PASS|FAIL) scan_enable_slow: } $line]} {
      set scan_enable_verdict 1
    }
    if {$line eq "slew check: $other done"} {
      set finished 1
    }
  }
  if {!$finished} {
    fail clock_slew_$other "the $other mode session did not finish" "every mode must be read"
    puts [join [lrange [split $output \n] end-5 end] \n]
  }
  if {$other eq "capture" && !$scan_enable_verdict} {
    fail scan_enable_slow "the capture mode session gave no verdict" "the scan enable paths must be timed"
  }
}

# Late rising arrival of a clock at a pin, in ps after the clock's edge at its port.
proc late_arrival {pin clock corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner path_clock mark]} {
        continue
      }
      if {$path_corner ne $corner || $path_clock ne $clock} {
        continue
      }
      set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set arrival [expr {([$path arrival] - $edge) * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# INSERTION DELAY AND SKEW
# Sinks are the register and SRAM clock pins below each controller. The
# controllers' own flops sit ahead of the gate and the clock gates are no sinks.
set insertion_limit 350.0
# The check must be seen to fail: a lower limit makes smp_clk miss it.
if {[info exists ::env(CHECK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CHECK_INSERTION_LIMIT_PS)
  puts "insertion limit set to $insertion_limit ps by CHECK_INSERTION_LIMIT_PS"
}
set skew_limit 80.0
foreach clock {core_clk smp_clk hclk} {
  set registers [tree_sinks $clock register]
  set macros [tree_sinks $clock macro]
  foreach corner {slow fast} {
    set arrivals {}
    set missing 0
    set latest -Inf
    foreach pin [concat $registers $macros] {
      set arrival [late_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        incr missing
        continue
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals] || $missing} {
      fail skew_${clock}_$corner "$missing of [llength [concat $registers $macros]] clock pins without a propagated arrival" \
        "every sink must be measured"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sinks "[llength $registers] registers, [llength $macros] SRAMs"
    if {$corner eq "slow"} {
      set figure [format "%.1f ps at %s (mean %.1f ps, %s)" $latest $latest_pin $mean $sinks]
      if {$clock eq "hclk"} {
        puts "INFO insertion_$clock: $figure, no limit"
      } else {
        judge insertion_$clock $latest $insertion_limit ps $figure
      }
    }
    set skew [expr {$latest - $earliest}]
    judge skew_${clock}_$corner $skew $skew_limit ps [format "%.1f ps (%.1f to %.1f ps)" $skew $earliest $latest]
  }
}

# CELL MIX AND UTILIZATION
# Fill does not count, and taps count toward utilization but are no standard cells.
set standard_cells 0
set slvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $standard_cells}]
judge slvt_share $slvt_share 35 % [format "%.1f%% (%d of %d standard cells)" $slvt_share $slvt_cells $standard_cells]

set points [[$block getDieAreaPolygon] getPoints]
set doubled_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set first [$points get $i]
  set second [$points get [expr {($i + 1) % [$points size]}]]
  set doubled_area [expr {$doubled_area + [ord::dbu_to_microns [$first getX]] * [ord::dbu_to_microns [$second getY]]
    - [ord::dbu_to_microns [$second getX]] * [ord::dbu_to_microns [$first getY]]}]
}
set l_area [expr {abs($doubled_area) / 2}]
set outline [dict create]
set channel [open $build_dir/outline.txt]
foreach {key value} [read $channel] {
  dict set outline $key $value
}
close $channel
set utilization [expr {100.0 * $used_area / $l_area}]
set floorplan_utilization [expr {100.0 * [dict get $outline utilization]}]
puts [format "INFO utilization: %.1f%% of the L (%.0f of %.0f um2), %.1f%% at the floorplan, no limit on the growth" \
  $utilization $used_area $l_area $floorplan_utilization]

if {$failures} {
  puts "targets check: $failures failures"
  exit 1
}
puts "targets check: passed"
