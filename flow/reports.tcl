set report_clocks {core_clk smp_clk hclk scan_clk {path delay}}
set tree_clocks {core_clk smp_clk hclk}
set macro_clock_ports {clk wclk rclk}

# Worst slack, total negative slack and failing endpoints of each path group.
proc timing_table {channel corner delay} {
  global report_clocks
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach clock $report_clocks {
    set label [string map {" " _} $clock]
    set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $clock] -group_path_count 1]
    if {[llength $worst] == 0} {
      puts $channel [format "%-6s %-6s %-10s %10s %12s %8s" $corner $check $label - - -]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group [list $clock] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    puts $channel [format "%-6s %-6s %-10s %10.1f %12.1f %8d" $corner $check $label $wns $tns $failing]
  }
}

# Setup and hold at both corners, in ps, with the worst paths beside them.
proc write_timing_report {prefix} {
  set channel [open ${prefix}_timing.rpt w]
  puts $channel [format "%-6s %-6s %-10s %10s %12s %8s" corner check clock wns_ps tns_ps failing]
  foreach corner {slow fast} {
    foreach delay {max min} {
      timing_table $channel $corner $delay
    }
  }
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > ${prefix}_paths_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > ${prefix}_paths_fast.rpt
  puts [read [open ${prefix}_timing.rpt]]
}

# Clock pins of each tree: registers, and macros by the clock that reaches them.
# The controllers' own flops sit ahead of their gate on the free-running clock,
# talk only to that gate, and are listed apart.
proc tree_sinks {clock kind} {
  global macro_clock_ports
  set registers [all_registers -clock $clock -clock_pins]
  set pins {}
  foreach pin $registers {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference]} {
      continue
    }
    set controller [string match u_*_clock_controller.* $cell_name]
    if {($kind eq "controller") == $controller} {
      lappend pins $pin
    }
  }
  if {$kind eq "macro"} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_ports || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$clock in [get_full_name [get_property $pin clocks]]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Late rising arrival at the slow corner, from the clock port (derates included).
proc arrival_summary {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set values [lsearch -all -inline -not $values INF]
  if {[llength $values] == 0} {
    return [list 0 - - - -]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] $minimum $maximum [expr {$maximum - $minimum}]]
}

proc write_clock_report {file_name} {
  global tree_clocks
  set channel [open $file_name w]
  puts $channel "Clock arrival at the slow corner (late, rising, ps), from each clock port."
  puts $channel [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count mean min max skew]
  foreach clock $tree_clocks {
    foreach kind {register macro all controller} {
      if {$kind eq "all"} {
        set pins [concat [tree_sinks $clock register] [tree_sinks $clock macro]]
      } else {
        set pins [tree_sinks $clock $kind]
      }
      lassign [arrival_summary $pins] count mean minimum maximum skew
      if {$count == 0} {
        puts $channel [format "%-9s %-10s %6d %8s %8s %8s %8s" $clock $kind 0 - - - -]
      } else {
        puts $channel [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count $mean $minimum $maximum $skew]
      }
    }
  }
  puts $channel ""
  puts $channel "Worst clock-pin slew (ps): [format %.1f [worst_clock_slew]]"
  close $channel
  puts [read [open $file_name]]
}

proc worst_clock_slew {} {
  global tree_clocks
  set worst 0.0
  foreach clock $tree_clocks {
    foreach pin [concat [tree_sinks $clock register] [tree_sinks $clock macro]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
