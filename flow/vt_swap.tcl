# VT SWAPS
# The Vt flavours of a cell share one layout. Setup misses take the slowest cell
# of the worst path to SLVT, hold misses take the cell of the shortest path with
# the most setup slack to the next slower flavour (SLVT to LVT to RVT). A swap
# is kept only if the slack through the cell at the other corner stays inside its
# margin. Clock tree cells, registers and macros are left alone.
proc vt_twin {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" twin] || $twin eq $name} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc vt_of {inst} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    return $vt
  }
  return ""
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match u_*_clock_* [$inst getName]]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE)} [$master getName]]} {
    return 0
  }
  return [expr {[vt_of $inst] ne ""}]
}

proc swap_vt {inst vt} {
  set twin [vt_twin $inst $vt]
  set old [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
  return $old
}

proc worst_slack_through {inst delay corner} {
  set worst INF
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path's data part, with the delay of the stage that each drives.
# The points begin at the clock port with the launch clock's tree, which is
# left out: a swap there would move every path under that tree.
proc path_cells {path} {
  set start [get_property $path startpoint]
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq "" && $pin ne $start} {
      continue
    }
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lappend cells [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  if {$previous eq ""} {
    error "eco: the startpoint [get_full_name $start] is not among its path's points"
  }
  return $cells
}

proc vt_repair {setup_margin hold_margin passes} {
  set tried [dict create]
  set swaps 0
  foreach {check delay corner other_delay other_corner margin other_margin} \
      [list setup max slow min fast $setup_margin $hold_margin hold min fast max slow $hold_margin $setup_margin] {
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
      if {[llength $paths] == 0} {
        break
      }
      # A path object lasts only until the next timing query, so the cells and
      # endpoints of every path are read first.
      set worklist {}
      foreach path $paths {
        lappend worklist [list [get_property $path endpoint] [path_cells $path]]
      }
      set progress 0
      foreach item $worklist {
        lassign $item endpoint cells
        set now [find_timing_paths -to $endpoint -path_delay $delay -corner $corner]
        if {[llength $now] == 0 || [get_property [lindex $now 0] slack] >= $margin} {
          continue
        }
        set candidates {}
        foreach cell $cells {
          lassign $cell inst stage
          if {![swappable $inst] || [dict exists $tried [$inst getName]]} {
            continue
          }
          set vt [vt_of $inst]
          if {$check eq "setup"} {
            if {$vt eq "SL"} {
              continue
            }
            lappend candidates [list $inst $stage SL]
          } else {
            set slower [dict get {SL L L R R ""} $vt]
            if {$slower eq "" || [vt_twin $inst $slower] eq ""} {
              continue
            }
            set setup_slack [worst_slack_through $inst max slow]
            if {$setup_slack eq "INF"} {
              set setup_slack 1e30
            }
            lappend candidates [list $inst $setup_slack $slower]
          }
        }
        if {[llength $candidates] == 0} {
          continue
        }
        lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] inst - vt
        dict set tried [$inst getName] 1
        set old [swap_vt $inst $vt]
        set other [worst_slack_through $inst $other_delay $other_corner]
        if {$other ne "INF" && $other < $other_margin} {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
        } else {
          incr swaps
          incr progress
          puts "eco: $check [$inst getName] $old to [[$inst getMaster] getName]"
        }
      }
      set worst INF
      foreach path [find_timing_paths -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "eco: %s pass %d, %d paths under %.1f ps, %d swaps kept, worst now %.1f ps" \
        $check $pass [llength $paths] $margin $progress $worst]
      if {$progress == 0} {
        break
      }
    }
  }
  puts "eco: $swaps Vt swaps"
  return $swaps
}

# SLEW REPAIR
# A pin over its slew limit takes the driver of its net to the next faster
# flavour (RVT to LVT to SLVT), which keeps the layout and the route; the swap
# is kept only if the hold slack through the driver at the fast corner stays
# inside the hold margin. The extracted route of run 010 left five input pins
# on one net over the slow corner's 320 ps (by up to 1.6 ps), which the route
# stage's repair at global route, with its 25% margin, had not foreseen.

# The pins of report_check_types -max_slew -violators, read from its report;
# a line that is not of the report's known forms stops the stage.
proc slew_violators {report} {
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      lappend pins $pin
      continue
    }
    close $channel
    error "eco: unparsed line in the slew report $report: '$line'"
  }
  close $channel
  return [lsort -unique $pins]
}

proc slew_repair {report hold_margin passes} {
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    report_check_types -max_slew -violators > $report
    set pins [slew_violators $report]
    if {[llength $pins] == 0} {
      break
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        puts "eco: slew at $name, not a cell pin, left as it is"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts "eco: slew at $name, whose net has no single cell driver, left as it is"
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set progress 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      set faster [dict get {R L L SL SL ""} [vt_of $inst]]
      if {![swappable $inst] || $faster eq "" || [vt_twin $inst $faster] eq ""} {
        puts "eco: slew on the net of $name ([[$inst getMaster] getName]), no faster flavour to take"
        continue
      }
      set old [swap_vt $inst $faster]
      set hold [worst_slack_through $inst min fast]
      if {$hold ne "INF" && $hold < $hold_margin} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        puts [format "eco: slew on the net of %s, %s kept, since hold through it would be %.1f ps" $name $old $hold]
      } else {
        incr swaps
        incr progress
        puts "eco: slew $name $old to [[$inst getMaster] getName]"
      }
    }
    puts "eco: slew pass $pass, [llength $pins] pins over their limit, $progress swaps kept"
    if {$progress == 0} {
      break
    }
  }
  report_check_types -max_slew -violators > $report
  set left [llength [slew_violators $report]]
  puts "eco: $swaps Vt swaps for slew, $left pins over their limit left"
  return $swaps
}
