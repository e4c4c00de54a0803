source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/chains.tcl

set build_dir $::env(BUILD_DIR)
read_db $::env(PLACE_ODB)
read_mode_constraints func
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]

# SCAN ENABLE
# The resizer leaves a net alone while case analysis holds it, and scan_en (one
# pin on every scan flop) then reaches the clock muxes with a slew of tens of ns,
# which the timer carries onto the clock roots. It is buffered with the case
# analysis lifted, and the SDC is read again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_mode_constraints func

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins (USE SIGNAL in the LEFs) are taken off the
# net here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_ports && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off their nets"

# CLOCK ROOTS
# The sample controller is moved beside its port, as the sample registers sit in
# the west strip and the port would otherwise drive a long wire to it.
set port_box [[lindex [[$block findBTerm smp_clk] getBPins] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match u_smp_clock_controller.* [$inst getName]]} {
    $inst setLocation [$port_box xMin] [$port_box yMin]
  }
}

# A buffer at each functional clock port drives its controller, so that the port
# meets a buffer and the controller's own flops hang below one.
foreach port {core_clk smp_clk} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(CTS_ROOT_DRIVER) -net [[[$block findBTerm $port] getNet] getName] \
    -location [list [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [$port_box yMin]]] \
    -buffer_name u_${port}_port_buffer
}

# Each mux gets a root buffer beside it, so that a strong cell drives the trunk.
# Its type must be missing from the tree's buffer list, or the tree builder takes
# the net as built already (CTS-0105) and leaves it alone.
set clock_root_cells {}
set tree_nets {}
foreach {mux root_buffer} {
  u_core_clock_controller.u_mux.u_cell u_core_clock_root_buffer
  u_smp_clock_controller.u_mux.u_cell u_smp_clock_root_buffer
  u_hclk_mux.u_cell u_hclk_root_buffer
} {
  set mux_inst [$block findInst $mux]
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_DRIVER) -net [[[$mux_inst findITerm Y] getNet] getName] \
    -location [lmap value [$mux_inst getLocation] {ord::dbu_to_microns $value}] -buffer_name $root_buffer]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend tree_nets [[$buffer_inst findITerm Y] getNet]
  lappend clock_root_cells $mux [$buffer_inst getName]
}

# CLOCK CELLS
# The controllers' gates and muxes and the hclk mux move to SLVT, and the gates
# that synthesis inserted to a stronger SLVT gate. At the first clock tree this
# took about 24 ps off the latest core_clk sinks, which sit behind those gates.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match u_*_clock_controller.* $name] || [string match u_hclk_mux.* $name]} {
    if {[regexp {^(ICGx1|AO22x2|INVx2)_ASAP7_75t_L$} $master_name -> base]} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    }
  } elseif {[string match ICG* $master_name]} {
    $inst swapMaster [$db findMaster $::env(CTS_CLOCK_GATE)]
  }
}

# The scan enable buffers, the moved controller and the port and root buffers
# are legalized. The tree builder would move the roots to the middle of their trees,
# so they are then held in place.
detailed_placement
foreach gate {u_core_clock_controller.u_gate.u_cell u_smp_clock_controller.u_gate.u_cell} {
  lappend clock_root_cells $gate
}
foreach name $clock_root_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# CLOCK TREES
# Trees are built below the root buffers, below each clock gate that synthesis
# inserted, and on scan_clk to the three muxes. The ports' short nets to the
# controllers stay as they are.
lappend tree_nets [[$block findBTerm scan_clk] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_*_clock_controller.* [$inst getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_APPLY_NDR) \
  -repair_clock_nets

foreach name $clock_root_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# Nets below a root, through clock buffers only, that drive flops.
proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [lrange [$driver getAvgXY] 1 2]
}

# Each macro clock pin joins the nearest leaf net of its own tree.
set leaf_cache [dict create]
foreach {iterm root} $macro_clock_pins {
  set root_name [$root getName]
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [tree_leaf_nets $root]
  }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best $root
  set best_distance Inf
  foreach net [dict get $leaf_cache $root_name] {
    set location [net_driver_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement

# LEGALIZE THE TREE
detailed_placement
estimate_parasitics -placement
write_clock_report $build_dir/5_cts_clock_before_repair.rpt

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at both.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
repair_scan_chains $build_dir/scan_chains.txt

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
write_clock_report $build_dir/5_cts_clock.rpt
write_timing_report $build_dir/5_cts
report_design_area

write_db $build_dir/5_1_cts.odb
