source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set mode $::env(DIAGNOSIS_MODE)
set report_file $::env(DIAGNOSIS_REPORT)
foreach file [list $::env(DIAGNOSIS_ODB) $::env(DIAGNOSIS_SPEF)] {
  if {![file exists $file]} {
    error "diagnosis: $file is missing"
  }
}

# The parasitics come ahead of the SDC, as in sign-off, so that the port
# budgets count from the same reference register.
read_db $::env(DIAGNOSIS_ODB)
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DIAGNOSIS_SPEF)
}
read_mode_constraints $mode
set block [ord::get_db_block]

# UNITS
# A register or pin by the unit that holds it. SRAM pins count as reads where
# a path starts and as writes where it ends.
proc unit_of {pin end} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {![string match */* $name]} {
    return "port"
  }
  switch -glob -- $name {
    u_gram_engine.lanes* { return "gram lanes" }
    u_gram_engine.u_convert* { return "gram FP convert" }
    u_gram_engine.* { return "gram control" }
    u_solver.u_fma* { return "solver FMA" }
    u_solver.u_rsqrt_seed* { return "solver seed table" }
    u_solver.* { return "solver control" }
    u_band_extractor.u_mixer* { return "extractor mixer" }
    u_band_extractor.u_decimator* { return "extractor decimator" }
    u_band_extractor.u_nco* { return "extractor NCO" }
    u_band_extractor.* { return "extractor control" }
    u_capture_writer.* { return "capture writer" }
    u_capture_front.* { return "capture front" }
    u_sequencer.* { return "sequencer" }
    u_coef_stream.* { return "coefficient stream" }
    u_core_control.* { return "core control" }
    u_register_file.* { return "register file" }
    u_memory_router.* { return "memory router" }
    u_fifo_*.u_storage.u_macro/* { return [expr {$end eq "start" ? "FIFO read" : "FIFO write"}] }
    u_fifo_* { return "FIFO pointers" }
    u_*_ram*.u_macro/* { return [expr {$end eq "start" ? "SRAM read" : "SRAM write"}] }
    u_*_clock_controller.* { return "clock controller" }
    u_*_reset* { return "reset synchronizer" }
  }
  return "other"
}

# Vt flavour of a cell by its name's suffix.
proc cell_vt {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return macro
}

# Routed length of the net on a pin, from the router's own report of it.
proc net_length {pin} {
  set net [get_nets -of_objects $pin]
  utl::teeStringBegin
  report_wire_length -net $net -detailed_route
  set output [utl::teeStringEnd]
  if {![regexp {wire length: ([0-9.]+)um} $output -> length]} {
    error "diagnosis: no routed length for [get_full_name $net]"
  }
  return $length
}

set out [open $report_file w]
set period [get_property [get_clocks core_clk] period]
puts $out "Setup at the slow corner in $mode mode, core_clk period $period ps, on $::env(DIAGNOSIS_ODB)"

proc clock_name {clock} {
  expr {$clock eq "" ? "no clock" : [get_property $clock full_name]}
}

# ENDPOINTS UNDER ZERO
# Every endpoint's setup slack, then the worst path to each one within 50 ps of
# failing, in batches, since a search returns at most 1,000 paths a group.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_ports} {
        lappend endpoints $pin
      }
    }
  }
}
set failing 0
set tns 0.0
set near {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq "-INF"} {
    continue
  }
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  if {$slack < 50} {
    lappend near $pin
  }
}
# A search frees the paths of the one before, so each batch is read at once.
set classes [dict create]
set bins {-150 -100 -50 -25 0 25 50}
set found 0
for {set first 0} {$first < [llength $near]} {incr first 500} {
  foreach path_end [find_timing_paths -path_delay max -corner slow -to [lrange $near $first [expr {$first + 499}]] \
      -group_path_count 1000 -endpoint_path_count 1] {
    incr found
    set slack [get_property $path_end slack]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock [clock_name [get_property $path_end endpoint_clock]]
    if {$start_clock ne $end_clock} {
      set key "crossing $start_clock to $end_clock"
    } else {
      set key "[unit_of [get_property $path_end startpoint] start] -> [unit_of [get_property $path_end endpoint] end]"
    }
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
      incr bin
    }
    dict lappend classes $key [list $slack $bin]
  }
}
puts $out "endpoints under 0: $failing of [llength $endpoints], total negative slack [format %.1f $tns] ps"
puts $out "worst paths found to the [llength $near] endpoints within 50 ps: $found"

puts $out "\nEndpoints within 50 ps of failing, by launching and capturing unit (slack in ps)"
set header [format "%-46s %6s %8s %10s" class ends worst tns]
foreach edge [concat [list "<[lindex $bins 0]"] [lmap low [lrange $bins 0 end-1] high [lrange $bins 1 end] {format "%s..%s" $low $high}]] {
  append header [format " %8s" $edge]
}
puts $out $header
set rows {}
dict for {key values} $classes {
  set worst [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
  set class_tns 0.0
  set counts [lrepeat [llength $bins] 0]
  foreach value $values {
    lassign $value slack bin
    if {$slack < 0} {
      set class_tns [expr {$class_tns + $slack}]
    }
    if {$bin < [llength $bins]} {
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
  }
  lappend rows [list $key [llength $values] $worst $class_tns $counts]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst class_tns counts
  set line [format "%-46s %6d %8.1f %10.1f" $key $count $worst $class_tns]
  foreach count $counts {
    append line [format " %8d" $count]
  }
  puts $out $line
}

# Clock arrival at the slow corner at a register's clock pin, given its output
# or clock pin, late (max) or early (min), in ps; a dash for a port.
proc clock_arrival {pin clock side} {
  if {![string match */* [get_full_name $pin]] || $clock eq ""} {
    return -
  }
  set clock_pin {}
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      set clock_pin $other
    }
  }
  if {$clock_pin eq ""} {
    return -
  }
  set key [list [get_property $clock full_name] slow rise]
  set arrivals [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise $side]
  if {![dict exists $arrivals $key]} {
    return -
  }
  return [format %.1f [expr {[dict get $arrivals $key] * 1e12}]]
}

# WORST PATHS STAGE BY STAGE
# Each stage's cell and Vt, the fanout and routed length of the net it drives,
# and the clock arrivals at the launching and capturing registers.
puts $out "\nWorst 20 endpoints, stage by stage (ps, um)"
set worst_paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set index 0
foreach path_end [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst_paths] 0 19] {
  incr index
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set launch_clock [clock_arrival [get_property $path_end startpoint] [get_property $path_end startpoint_clock] max]
  set capture_clock -
  if {[get_property $path_end endpoint_clock_pin] ne ""} {
    set capture_clock [clock_arrival [get_property $path_end endpoint_clock_pin] [get_property $path_end endpoint_clock] min]
  }
  puts $out [format "\n%2d. slack %.1f, %s (%s) to %s (%s), clock at launch %s (late), at capture %s (early)" $index \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [unit_of [get_property $path_end startpoint] start] [get_full_name [get_property $path_end endpoint]] \
    [unit_of [get_property $path_end endpoint] end] $launch_clock $capture_clock]
  puts $out [format "    %-58s %-28s %-5s %7s %7s %6s %8s" pin cell vt delay arrival fanout wire_um]
  set previous $launch
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set master ""
    set fanout ""
    set length ""
    if {[string match */* $name]} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          set fanout [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
          set length [format %.1f [net_length $pin]]
        }
      }
    }
    puts $out [format "    %-58s %-28s %-5s %7.1f %7.1f %6s %8s" $name $master \
      [expr {$master eq "" ? "" : [cell_vt $master]}] [expr {$arrival - $previous}] $arrival $fanout $length]
    set previous $arrival
  }
}
close $out
puts "diagnosis: report in $report_file"
