set scan_root_drivers {
  u_core_clock_controller.u_mux.u_cell core
  u_smp_clock_controller.u_mux.u_cell  smp
  u_hclk_mux.u_cell                    hclk
}
set scan_excluded_pattern {u_*_clock_controller.*}

# Names from the database, without the escapes before brackets.
proc scan_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Flops of a synchronizer's first stage, by the instance paths that synthesis lists.
proc scan_first_stages {synchronizer_file} {
  set paths {}
  set file [open $synchronizer_file]
  foreach {path kind} [read $file] {
    lappend paths $path
  }
  close $file
  set first {}
  foreach inst [[scan_block] getInsts] {
    set name [scan_name $inst]
    if {[regexp {^(.+)\.first_stage(\[\d+\])?$} $name -> path] && $path in $paths} {
      dict set first $inst 1
    }
  }
  return $first
}

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name"
  }
  return $master
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc scan_enable_net {} {
  set net [[scan_block] findNet scan_en]
  if {$net eq "NULL"} {
    set net [[[scan_block] findBTerm scan_en] getNet]
  }
  return $net
}

# FLOP SWAP
# DFFHQNxN becomes SDFHxN with the same drive and Vt. SI stays open until the stitch.
proc scan_swap_flops {} {
  global scan_excluded_pattern
  set block [scan_block]
  set scan_en_net [scan_enable_net]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[string match $scan_excluded_pattern $name]} {
      incr kept
      continue
    }
    set scan_master [scan_master SDFHx${drive}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [scan_pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
  }

  # The clock controllers' own gates keep their test enable low.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $scan_excluded_pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $scan_en_net
    incr gates
  }
  puts "scan: $swapped flops swapped, $kept controller flops kept, $gates clock gates on scan_en"
}

# CLOCK DOMAIN
# Follows the clock net back through buffers, inverters and clock gates to a root mux.
proc scan_clock_domain {inst} {
  global scan_root_drivers
  set net [scan_pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {[dict exists $scan_root_drivers $driver_name]} {
      return [dict get $scan_root_drivers $driver_name]
    }
    set master_name [[$driver_inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [scan_pin_net $driver_inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [scan_pin_net $driver_inst A]
    } else {
      return ""
    }
  }
  return ""
}

# The second stage of a synchronizer: the one flop of the same instance whose D
# the first stage reaches through at most two gates (the reset gating).
proc scan_follower {inst} {
  set name [$inst getName]
  set prefix [string range $name 0 [expr {[string last first_stage $name] - 1}]]
  set nets [list [scan_pin_net $inst QN]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0} {
            lappend found $load
          }
        } elseif {![$master isSequential]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "scan: [$inst getName] reaches [llength $found] flops of its synchronizer, one second stage expected"
  }
  return [lindex $found 0]
}

# Removes the tie and buffer cells left driving nothing, then the empty nets.
proc scan_remove_dangling {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SNAKE ORDER
# Cuts the flops into vertical strips of equal count, and walks each strip up or down in turn.
proc scan_snake {units strips} {
  set by_x [lsort -integer -index 1 $units]
  set count [llength $by_x]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set column [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$strip % 2} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
  }
  return $ordered
}

# STITCH
# Each chain is cut from one domain-ordered list, so at most two chains change domain,
# and each change goes through a lockup latch on the launching domain's clock.
proc scan_stitch {chain_count chain_file synchronizer_file} {
  set block [scan_block]
  set first_stages [scan_first_stages $synchronizer_file]
  set domain_order {core smp hclk}

  set flops [dict create]
  foreach domain $domain_order {
    dict set flops $domain {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_clock_domain $inst]
    if {$domain eq ""} {
      error "scan: no clock domain for [$inst getName]"
    }
    dict lappend flops $domain $inst
  }

  # A synchronizer's first stage always shifts straight into its own second stage,
  # found by its D input since Yosys names that flop after the synchronizer's port.
  set total 0
  set units_by_domain [dict create]
  foreach domain $domain_order {
    set followers [dict create]
    foreach inst [dict get $flops $domain] {
      if {[dict exists $first_stages $inst]} {
        set next [scan_follower $inst]
        if {[lsearch -exact [dict get $flops $domain] $next] < 0} {
          error "scan: second stage of [$inst getName] is not in its domain"
        }
        dict set followers $inst $next
      }
    }
    set paired [dict values $followers]
    set units {}
    foreach inst [dict get $flops $domain] {
      if {[lsearch -exact $paired $inst] >= 0} {
        continue
      }
      set members [list $inst]
      if {[dict exists $followers $inst]} {
        lappend members [dict get $followers $inst]
      }
      lassign [scan_location $inst] x y
      lappend units [list $members $x $y]
    }
    dict set units_by_domain $domain $units
    incr total [llength [dict get $flops $domain]]
  }

  set sequence {}
  foreach domain $domain_order {
    set count [llength [dict get $flops $domain]]
    if {$count == 0} {
      continue
    }
    set strips [expr {max(1, round(double($chain_count) * $count / $total))}]
    foreach unit [scan_snake [dict get $units_by_domain $domain] $strips] {
      lappend sequence [list [lindex $unit 0] $domain]
    }
  }

  # CUT INTO CHAINS
  set chains {}
  set chain {}
  set length 0
  set done 0
  foreach unit $sequence {
    lassign $unit members domain
    set target [expr {round(double($total) * ([llength $chains] + 1) / $chain_count)}]
    if {$done >= $target && [llength $chains] < $chain_count - 1} {
      lappend chains $chain
      set chain {}
    }
    foreach inst $members {
      lappend chain [list $inst $domain]
      incr done
    }
  }
  lappend chains $chain

  set scan_in_pattern scan_in\[%d\]
  set scan_out_pattern scan_out\[%d\]
  set lockup_master [scan_master DLLx1_ASAP7_75t_L]
  set report [open $chain_file w]
  set index 0
  foreach chain $chains {
    set previous_net [[$block findBTerm [format $scan_in_pattern $index]] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [format $scan_in_pattern $index]]
      [$block findBTerm [format $scan_in_pattern $index]] connect $previous_net
    }
    set previous_domain ""
    set previous_inst ""
    set lockups 0
    set names {}
    foreach entry $chain {
      lassign $entry inst domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index\_$lockups"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [scan_pin_net $previous_inst CLK]
        set previous_net [odb::dbNet_create $block "scan_lockup_$index\_$lockups\_q"]
        [$latch findITerm Q] connect $previous_net
        lassign [scan_location $previous_inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend names "lockup [scan_name $latch] $previous_domain>$domain"
        incr lockups
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [scan_pin_net $inst QN]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_domain $domain
      set previous_inst $inst
      lappend names "flop [scan_name $inst] $domain"
    }

    # The RTL ties scan_out low: the port leaves that net for the chain's last output.
    set out_term [$block findBTerm [format $scan_out_pattern $index]]
    set out_net [$out_term getNet]
    if {$out_net ne "NULL"} {
      $out_term disconnect
      scan_remove_dangling $out_net
    }
    $out_term connect $previous_net

    puts $report "chain $index length [expr {[llength $chain]}] lockups $lockups"
    foreach line $names {
      puts $report "  $line"
    }
    incr index
  }
  close $report
  puts "scan: [llength $chains] chains, $total flops, lengths [lmap chain $chains {llength $chain}]"
}
