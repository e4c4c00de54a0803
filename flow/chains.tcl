# The source of a scan input through buffers and delay cells: an instance or a port.
proc chain_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# CHAIN REPAIR
# Hold repair has been seen to leave a scan input open, or to move it onto a
# buffer of another chain. Each link of the stitched chains is traced back to
# the cell or port ahead of it, and a wrong link is joined again to that output.
proc repair_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set file [open $chain_file]
  set lines [split [read $file] "\n"]
  close $file

  # The report names instances without the escapes before brackets.
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }

  set checked 0
  set repaired 0
  set previous ""
  foreach line $lines {
    if {[regexp {^chain (\d+)} $line -> index]} {
      set previous "scan_in\[$index\]"
      continue
    }
    if {![regexp {^\s+(flop|lockup) (\S+)} $line -> kind name]} {
      continue
    }
    if {![dict exists $by_name $name]} {
      error "chains: $name of $chain_file is missing"
    }
    set inst [dict get $by_name $name]
    set iterm [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
    incr checked
    if {[chain_source [$iterm getNet]] ne $previous} {
      if {[string match scan_in* $previous]} {
        set source_net [[$block findBTerm $previous] getNet]
      } else {
        set source_inst [dict get $by_name $previous]
        set source_net [[$source_inst findITerm [expr {[string match SDFH* [[$source_inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
      }
      puts "chains: $name joined again to $previous"
      $iterm disconnect
      $iterm connect $source_net
      incr repaired
    }
    set previous $name
  }
  puts "chains: $checked links checked, $repaired joined again"
  return $repaired
}

# CHAIN ORDER BY LEAF
# The chains are stitched at placement, before the tree exists, so consecutive
# flops often hang on different leaves and each such link sees the skew of two
# branches at hold. Once the tree is built, each domain's run of a chain is
# ordered again leaf by leaf, nearest flop first. The first and last flop of each
# run stay, so the lockup latches, the ports and the chain lengths are unchanged,
# and a synchronizer's first stage keeps shifting straight into its second.
set chain_leaves [dict create]
proc chain_leaf {inst} {
  global chain_leaves
  if {![dict exists $chain_leaves $inst]} {
    set leaf "NULL"
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    dict set chain_leaves $inst $leaf
  }
  return [dict get $chain_leaves $inst]
}

proc chain_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc order_run {units} {
  if {[llength $units] < 4} {
    return $units
  }
  set middle [lrange $units 1 end-1]
  set ordered [list [lindex $units 0]]
  set current [lindex [lindex $units 0] end]
  set leaf [chain_leaf $current]
  while {[llength $middle]} {
    set best -1
    set best_distance Inf
    set best_same 0
    for {set index 0} {$index < [llength $middle]} {incr index} {
      set head [lindex [lindex $middle $index] 0]
      set same [expr {[chain_leaf $head] eq $leaf}]
      set distance [chain_distance $current $head]
      if {$same > $best_same || ($same == $best_same && $distance < $best_distance)} {
        set best $index
        set best_distance $distance
        set best_same $same
      }
    }
    set unit [lindex $middle $best]
    set middle [lreplace $middle $best $best]
    lappend ordered $unit
    set current [lindex $unit end]
    set leaf [chain_leaf $current]
  }
  lappend ordered [lindex $units end]
  return $ordered
}

# Buffers left driving nothing once their link is taken away.
proc remove_dangling_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc order_chains_by_leaf {placed_file chain_file synchronizer_file} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
  set file [open $synchronizer_file]
  set synchronizers [dict keys [dict create {*}[read $file]]]
  close $file
  set file [open $placed_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  # Runs of one domain, cut at each lockup latch
  set chains {}
  foreach line $lines {
    if {[regexp {^chain } $line]} {
      lappend chains [list $line {}]
      continue
    }
    regexp {^\s+(flop|lockup) (\S+) (\S+)$} $line -> kind name domain
    lassign [lindex $chains end] header items
    lappend items [list $kind $name $domain]
    lset chains end [list $header $items]
  }

  set out [open $chain_file w]
  set domains [dict create]
  set across_before 0
  set across_after 0
  set moved 0
  foreach chain $chains {
    lassign $chain header items
    puts $out $header
    set runs {}
    set run {}
    foreach item $items {
      lassign $item kind name domain
      if {$kind eq "lockup"} {
        lappend runs $run [list lockup $name $domain]
        set run {}
      } else {
        lappend run [dict get $by_name $name]
        dict set domains [dict get $by_name $name] $domain
      }
    }
    lappend runs $run

    foreach run $runs {
      if {[llength $run] == 0} {
        continue
      }
      if {[lindex $run 0] eq "lockup"} {
        puts $out "  lockup [lindex $run 1] [lindex $run 2]"
        continue
      }
      set units {}
      for {set index 0} {$index < [llength $run]} {incr index} {
        set inst [lindex $run $index]
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^(.+)\.first_stage(\[\d+\])?$} $name -> path] && $path in $synchronizers} {
          lappend units [list $inst [lindex $run [incr index]]]
        } else {
          lappend units [list $inst]
        }
      }
      set ordered [order_run $units]
      set flops [concat {*}$ordered]
      for {set index 1} {$index < [llength $run]} {incr index} {
        incr across_before [expr {[chain_leaf [lindex $run $index]] ne [chain_leaf [lindex $run $index-1]]}]
        incr across_after [expr {[chain_leaf [lindex $flops $index]] ne [chain_leaf [lindex $flops $index-1]]}]
      }

      # Rewire only the links that changed
      set previous ""
      foreach inst $flops {
        if {$previous ne ""} {
          set source [[$previous findITerm QN] getNet]
          set si [$inst findITerm SI]
          set old [$si getNet]
          if {$old ne $source && [chain_source $old] ne [string map {\\ ""} [$previous getName]]} {
            $si disconnect
            $si connect $source
            remove_dangling_buffers $old
            incr moved
          }
        }
        set previous $inst
        puts $out "  flop [string map {\\ ""} [$inst getName]] [dict get $domains $inst]"
      }
    }
  }
  close $out
  puts "chains: $moved scan inputs joined again, links across leaves $across_before before and $across_after after"
}
