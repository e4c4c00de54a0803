source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/chains.tcl

# The stage runs as a chain of sessions, since a session reads one mode only.
# ECO_STEP names the session: repair (slew, setup and hold in func mode), hold
# (setup and hold in ECO_MODE), route (detailed route and extraction) and report
# (timing of ECO_MODE on the extracted ECO).
set build_dir $::env(BUILD_DIR)
set step $::env(ECO_STEP)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/5_2_route.odb"}]
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]

read_db $input
set ::clock_tree_built 1
read_mode_constraints $mode
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]

proc write_mode_report {prefix} {
  write_timing_report $prefix
  report_check_types -max_slew -max_capacitance -violators > ${prefix}_limits.rpt
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  set channel [open ${prefix}_timing.rpt a]
  puts $channel "\nslew misses $slew_misses, capacitance misses $cap_misses"
  close $channel
  puts "eco: slew misses $slew_misses, capacitance misses $cap_misses"
}

# The Vt flavours of a cell share one layout, so a swap between them leaves
# its pins and wires as they are.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] ""
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# Each net's pins with their cell, footprint and place, to find the nets that an edit touched.
proc net_pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [footprint [$inst getMaster]] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Cells in the same row or the rows above and below that come within the halo
# of a changed cell.
proc neighbours {changed} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set found [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] + $halo >= [$box xMin] && [$other_box xMin] - $halo <= [$box xMax]} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

# Parasitics for the repair sessions. Nets that the repair changes are estimated
# on their global route, and the others keep the routed layout's extraction.
# Nets that an earlier session unrouted are estimated again after the SPEF,
# which still holds their old pins and wires.
proc read_routed_parasitics {} {
  global build_dir
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
  }
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
      set timing_net [sta::find_net [$net getName]]
      if {$timing_net ne "NULL"} {
        est::estimate_parasitic_net $timing_net
        incr estimated
      }
    }
  }
  puts "eco: $estimated nets without wires estimated on their global route"
}

# New and resized cells are legalized with the others locked, and every net on
# a changed cell or on its neighbours loses its wires. The neighbours' nets are
# routed again because a new cell can block the access points of the pins beside
# it. Their guides stay, and the nets with new pins get new guides.
proc place_and_unroute_changes {before_nets before_cells congestion_report} {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [footprint [$inst getMaster]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets [dict create]
  foreach net [$block getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pin_signature $net]} {
      dict set nets $name $net
    }
  }
  set touched [dict size $nets]
  set neighbour_cells [neighbours $changed]
  foreach inst $neighbour_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells new or resized, [llength $neighbour_cells] beside them"
  puts "eco: $touched nets changed, [dict size $nets] nets unrouted"
  global_route -end_incremental -congestion_report_file $congestion_report
}

proc snapshot_nets {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set signatures [$net getName] [net_pin_signature $net]
    }
  }
  return $signatures
}

proc snapshot_cells {} {
  set footprints [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set footprints [$inst getName] [footprint [$inst getMaster]]
  }
  return $footprints
}

switch $step {
  repair {
    read_routed_parasitics
    write_mode_report $build_dir/5_eco_before
    set before_nets [snapshot_nets]
    set before_cells [snapshot_cells]

    # REPAIR
    # Case analysis holds scan_en and test_mode, and the resizer leaves such nets
    # alone, so it is lifted for the slew repair and the SDC is read again.
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    read_mode_constraints func
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
    repair_scan_chains $build_dir/scan_chains.txt

    place_and_unroute_changes $before_nets $before_cells $build_dir/5_eco_congestion_func.rpt
    write_db $build_dir/5_3_eco_func.odb
  }

  hold {
    # REPAIR IN A TEST MODE
    read_routed_parasitics
    set before_nets [snapshot_nets]
    set before_cells [snapshot_cells]
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
    repair_scan_chains $build_dir/scan_chains.txt

    place_and_unroute_changes $before_nets $before_cells $build_dir/5_eco_congestion_$mode.rpt
    write_db $build_dir/5_3_eco_$mode.odb
  }

  route {
    global_connect

    # DETAILED ROUTE
    # The router can stop with DRT-1231 on a pin of a net that no edit touched,
    # as on u_solver.read_data[0]/SE, far from any change. The nets on that pin's
    # cell and its neighbours then lose their wires and the stage starts the
    # router again in a new session. After a second stop every net is routed
    # again on its guides.
    set drc_report $build_dir/5_eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set cells {}
      foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $output] {
        lappend cells [$block findInst [file dirname $pin]]
      }
      if {[llength $cells] == 0 || "NULL" in $cells} {
        error $message
      }
      set nets [dict create]
      if {$attempt == 1} {
        foreach inst [concat $cells [neighbours $cells]] {
          foreach iterm [$inst getITerms] {
            if {[signal_net [$iterm getNet]]} {
              dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
          }
        }
      } else {
        foreach net [$block getNets] {
          if {[signal_net $net]} {
            dict set nets [$net getName] $net
          }
        }
      }
      foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      write_db $build_dir/5_3_eco_retry.odb
      error "eco: DRT-1231 on [llength $cells] pins in attempt $attempt, [dict size $nets] nets unrouted for the next"
    }
    set markers [drt::detailed_route_num_drvs]
    for {set round 1} {$markers > 0 && $round <= $::env(ROUTE_DRC_ROUNDS)} {incr round} {
      puts "eco: $markers markers, DRC round $round"
      detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
      set markers [drt::detailed_route_num_drvs]
    }
    puts "eco: $markers markers after detailed routing"
    if {$markers > 0} {
      write_db $build_dir/5_3_eco_drc.odb
      error "eco: $markers DRC markers left, see $drc_report"
    }
    check_antennas -report_file $build_dir/5_eco_antennas.rpt

    write_db $build_dir/5_3_eco.odb
    write_def $build_dir/5_3_eco.def

    # EXTRACTED TIMING
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build_dir/5_3_eco.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/5_3_eco.spef
    }
    write_clock_report $build_dir/5_eco_clock.rpt
    write_mode_report $build_dir/5_eco
    report_design_area
  }

  report {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/5_3_eco.spef
    }
    write_mode_report $build_dir/5_eco_$mode
  }

  default {
    error "eco: unknown step $step"
  }
}
