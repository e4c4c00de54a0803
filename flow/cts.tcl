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
set db [ord::get_db]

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
# Each functional controller is moved beside its port, so that the pin, the
# port buffer, the gate, the mux and the root buffer lie within a few microns.
proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

foreach {port controller} {smp_clk u_smp_clock_controller core_clk u_core_clock_controller hclk u_hclk_mux} {
  lassign [port_location $port] x y
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
}

# A buffer at each functional clock port drives its controller, so that the port
# meets a buffer and the controller's own flops hang below one.
foreach port {core_clk smp_clk hclk} {
  insert_buffer -buffer_cell $::env(CTS_ROOT_DRIVER) -net [[[$block findBTerm $port] getNet] getName] \
    -location [lmap value [port_location $port] {ord::dbu_to_microns $value}] -buffer_name u_${port}_port_buffer
}

# Each mux gets a root buffer beside it, so that a strong cell drives the trunk.
# Its type must be missing from the tree's buffer list, or the tree builder takes
# the net as built already (CTS-0105) and leaves it alone.
set clock_root_cells {}
set root_nets {}
foreach {mux root_buffer} {
  u_core_clock_controller.u_mux.u_cell u_core_clock_root_buffer
  u_smp_clock_controller.u_mux.u_cell u_smp_clock_root_buffer
  u_hclk_mux.u_cell u_hclk_root_buffer
} {
  set mux_inst [$block findInst $mux]
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_DRIVER) -net [[[$mux_inst findITerm Y] getNet] getName] \
    -location [lmap value [$mux_inst getLocation] {ord::dbu_to_microns $value}] -buffer_name $root_buffer]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend root_nets [[$buffer_inst findITerm Y] getNet]
  lappend clock_root_cells $mux [$buffer_inst getName]
}

# CLOCK CELLS
# The controllers' gates and muxes and the hclk mux move to SLVT, and the gates
# that synthesis inserted to a stronger SLVT gate.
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

# CORE_CLK TREE
# The tree is laid out here rather than by the tree builder, whose own tree had
# six levels and left the gated branches late. Below the root buffer stand trunk
# repeaters, region drivers, branch buffers and leaf buffers, each at the
# centroid of what it drives. A clock gate takes the place of a branch buffer,
# or of a region driver when it has many flops, so that gated flops and SRAMs
# see the same four stages as the others.
proc microns {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  set total 0.0
  foreach item $items {
    lassign $item key item_x item_y weight
    set x [expr {$x + $item_x * $weight}]
    set y [expr {$y + $item_y * $weight}]
    set total [expr {$total + $weight}]
  }
  return [list [expr {$x / $total}] [expr {$y / $total}]]
}

# MACRO OBSTRUCTIONS
# The SRAMs block M1 to M4. In run 006 a leaf west of u_obs_ram2 drove flops
# east of it, and a branch east of it fed two leaves west of it round its south
# end, with up to 109 ps of slew. A leaf or branch group therefore never joins
# pins on opposite sides of a macro, level with it: such a group is split further.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}

# The axis (1 for x, 2 for y) and the middle of the first macro that the items
# lie across, or an empty list.
proc across_macro {items} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set sides {}
    foreach item $items {
      lassign $item key x y
      if {$y >= $box_y0 && $y <= $box_y1} {
        if {$x <= $box_x0} {
          dict set sides west 1
        } elseif {$x >= $box_x1} {
          dict set sides east 1
        }
      }
      if {$x >= $box_x0 && $x <= $box_x1} {
        if {$y <= $box_y0} {
          dict set sides south 1
        } elseif {$y >= $box_y1} {
          dict set sides north 1
        }
      }
    }
    if {[dict exists $sides west] && [dict exists $sides east]} {
      return [list 1 [expr {($box_x0 + $box_x1) / 2}]]
    }
    if {[dict exists $sides south] && [dict exists $sides north]} {
      return [list 2 [expr {($box_y0 + $box_y1) / 2}]]
    }
  }
  return {}
}

# Halves a list of {key x y weight} across its longer side until every part
# weighs at most limit and spans at most span um (half perimeter). With clear
# set, a part that lies across a macro is then parted at that macro.
proc bisect {items limit span {clear 0}} {
  set weight 0.0
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach item $items {
    lassign $item key x y item_weight
    set weight [expr {$weight + $item_weight}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  if {$weight <= $limit && $x1 - $x0 + $y1 - $y0 <= $span} {
    set across [expr {$clear ? [across_macro $items] : {}}]
    if {![llength $across]} {
      return [list $items]
    }
    # Parted at the macro's middle, so that each side keeps its own group.
    lassign $across index middle
    set near [lmap item $items {if {[lindex $item $index] < $middle} {set item} else continue}]
    set far [lmap item $items {if {[lindex $item $index] >= $middle} {set item} else continue}]
    return [concat [bisect $near $limit $span $clear] [bisect $far $limit $span $clear]]
  }
  set sorted [lsort -real -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $items]
  set half 0.0
  set cut 0
  foreach item $sorted {
    set half [expr {$half + [lindex $item 3]}]
    incr cut
    if {$half >= $weight / 2} {
      break
    }
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $clear] \
    [bisect [lrange $sorted $cut end] $limit $span $clear]]
}

proc place_clock_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A clock buffer at a point, between the net of the given loads and the loads.
# The net takes a name of its own, since a Verilog netlist cannot give a cell
# and a wire the same name.
proc add_clock_buffer {cell name loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set input_net [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_clock_cell $inst $x $y
  return $inst
}

# Leaf buffers below a net, one for each group of its flops. Returns
# {input x y 1} items for the level above.
set leaf_count 0
proc add_leaves {flops} {
  global leaf_count
  set items {}
  foreach group [bisect $flops $::env(CTS_LEAF_SIZE) $::env(CTS_LEAF_SPAN) 1] {
    lassign [centroid $group] x y
    set inst [add_clock_buffer $::env(CTS_LEAF_BUFFER) u_core_clock_leaf_$leaf_count [lmap item $group {lindex $item 0}] $x $y]
    incr leaf_count
    lappend items [list [$inst findITerm A] $x $y 1]
  }
  return $items
}

set core_root_inst [$block findInst [lindex $clock_root_cells 1]]
set core_root_net [lindex $root_nets 0]

# Sinks of the root: flops, clock gates counted by their flops, and the SRAMs.
set units {}
set gate_flops [dict create]
foreach iterm [$core_root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set flops {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend flops [list $load {*}[microns $load] 1]
      }
    }
    dict set gate_flops $iterm $flops
    lappend units [list $iterm {*}[centroid $flops] [llength $flops]]
  } else {
    lappend units [list $iterm {*}[microns $iterm] 1]
  }
}
set core_macro_pins {}
foreach {iterm net} $macro_clock_pins {
  if {[$net getName] in [list [$core_root_net getName] [[[[$block findInst u_core_clock_controller.u_mux.u_cell] findITerm Y] getNet] getName]]} {
    $iterm connect $core_root_net
    lappend units [list $iterm {*}[microns $iterm] 1]
    lappend core_macro_pins $iterm
  }
}
set total [tcl::mathop::+ {*}[lmap unit $units {lindex $unit 3}]]

# Regions of equal weight. In each, free flops go to leaf buffers below branch
# buffers, and each SRAM gets a leaf buffer of its own. A clock gate with at most
# CTS_BRANCH_SIZE leaf buffers stands in for a branch buffer, at the centroid of
# its leaf buffers. A larger one stands in for a region driver on the trunk, and
# drives branch buffers of its own.
proc add_branches {leaves name} {
  set items {}
  set count 0
  foreach group [bisect $leaves $::env(CTS_BRANCH_SIZE) Inf 1] {
    lassign [centroid $group] x y
    set inst [add_clock_buffer $::env(CTS_BRANCH_BUFFER) ${name}_$count [lmap item $group {lindex $item 0}] $x $y]
    lappend items [list [$inst findITerm A] $x $y 1]
    incr count
  }
  return $items
}

# A second clock gate on the same clock, enable and test enable as a given one,
# driving a new net of its own.
set clone_count 0
proc clone_gate {gate name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $clone
}

set region_count 0
set region_units {}
set branch_units {}
set trunk_gates {}
foreach region [bisect $units [expr {1.05 * $total / $::env(CTS_CORE_REGIONS)}] Inf] {
  set flops {}
  set leaves {}
  set region_loads {}
  foreach unit $region {
    set iterm [lindex $unit 0]
    if {[dict exists $gate_flops $iterm]} {
      set gate [$iterm getInst]
      set gate_leaves [add_leaves [dict get $gate_flops $iterm]]
      if {[llength $gate_leaves] > $::env(CTS_BRANCH_SIZE)} {
        set gate_branches [add_branches $gate_leaves u_core_clock_branch_[llength $trunk_gates]g]
        lappend branch_units {*}[lmap item $gate_branches {lindex $item 0}]
        place_clock_cell $gate {*}[centroid $gate_branches]
        $gate swapMaster [$db findMaster $::env(CTS_CLOCK_GATE_LARGE)]
        lappend trunk_gates $iterm
        lappend region_units $iterm
        continue
      }
      # A gate whose leaves lie across a macro is cloned, one gate for each
      # side, so that its sinks keep the depth of the others. In run 017 a
      # solver gate's six leaves stood on both sides of u_obs_ram3, and its net
      # read 81.7 ps at the far leaf's input; branch buffers under such gates
      # took core_clk's latest arrival from 342.0 to 347.7 ps at the tree stage.
      set groups [bisect $gate_leaves $::env(CTS_BRANCH_SIZE) Inf 1]
      foreach group $groups {
        if {$group eq [lindex $groups 0]} {
          set cell $gate
          set input $iterm
        } else {
          set cell [clone_gate $gate u_core_clock_gate_clone_$clone_count]
          incr clone_count
          set input [$cell findITerm CLK]
          dict set gate_flops $input {}
          puts "cts: core_clk clock gate [$gate getName] cloned as [$cell getName], its leaves lying across a macro"
          foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect [[$cell findITerm GCLK] getNet]
          }
        }
        if {[llength $group] > $::env(CTS_GATE_XL_LEAVES)} {
          $cell swapMaster [$db findMaster $::env(CTS_CLOCK_GATE_XL)]
        } elseif {[llength $group] > 2} {
          $cell swapMaster [$db findMaster $::env(CTS_CLOCK_GATE_LARGE)]
        }
        place_clock_cell $cell {*}[centroid $group]
        lappend region_loads [list $input {*}[centroid $group] 1]
        lappend branch_units $input
      }
    } elseif {$iterm in $core_macro_pins} {
      lappend leaves {*}[add_leaves [list $unit]]
    } else {
      lappend flops $unit
    }
  }
  lappend leaves {*}[add_leaves $flops]
  set branches [add_branches $leaves u_core_clock_branch_$region_count]
  lappend branch_units {*}[lmap item $branches {lindex $item 0}]
  lappend region_loads {*}$branches
  lassign [centroid $region_loads] x y
  set inst [add_clock_buffer $::env(CTS_REGION_BUFFER) u_core_clock_region_$region_count \
    [lmap item $region_loads {lindex $item 0}] $x $y]
  lappend region_units [$inst findITerm A]
  puts [format "cts: core_clk region %d at (%.1f, %.1f): %d sinks, %d branch buffers, %d clock gates" \
    $region_count $x $y [tcl::mathop::+ {*}[lmap unit $region {lindex $unit 3}]] [llength $branches] \
    [expr {[llength $region_loads] - [llength $branches]}]]
  incr region_count
}
foreach iterm $trunk_gates {
  puts "cts: core_clk clock gate [[$iterm getInst] getName] drives branch buffers from the trunk"
}

# The trunk: a repeater for each group of region drivers and large gates,
# halfway between the root buffer and the group's centroid.
set trunk_nets {}
set trunk_items [lmap unit $region_units {list $unit {*}[microns $unit] 1}]
set trunk_count 0
foreach group [bisect $trunk_items [expr {[llength $trunk_items] / double($::env(CTS_TRUNK_REPEATERS))}] Inf] {
  lassign [centroid $group] x y
  lassign [microns [$core_root_inst findITerm Y]] root_x root_y
  set inst [add_clock_buffer $::env(CTS_REGION_BUFFER) u_core_clock_trunk_$trunk_count [lmap item $group {lindex $item 0}] \
    [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]]
  lappend trunk_nets [[$inst findITerm Y] getNet]
  incr trunk_count
}

# A unit more than CTS_TRUNK_REACH um from its trunk repeater is fed through a
# second repeater, halfway between the first and the centroid of such units.
foreach net $trunk_nets {
  set driver [$net getFirstOutput]
  lassign [microns $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [microns $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CTS_TRUNK_REACH)} {
      lappend far [list $iterm $x $y 1]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  lassign [centroid $far] x y
  set x [expr {($x + $driver_x) / 2}]
  set y [expr {($y + $driver_y) / 2}]
  set inst [add_clock_buffer $::env(CTS_REGION_BUFFER) u_core_clock_trunk_$trunk_count [lmap item $far {lindex $item 0}] $x $y]
  lappend trunk_nets [[$inst findITerm Y] getNet]
  puts [format "cts: core_clk trunk repeater %s at (%.1f, %.1f) feeds %d units beyond %s um of %s" \
    [$inst getName] $x $y [llength $far] $::env(CTS_TRUNK_REACH) [[$driver getInst] getName]]
  incr trunk_count
}
puts "cts: core_clk tree has $leaf_count leaf buffers"

# The trunk and the region nets get double spacing at the default width. At
# double width the router left 150 to 250 rect-only and short markers on M4 and
# M5 that 42 iterations did not clear (run 005's first detailed route).
create_ndr -name clock_trunk -spacing {*2} -width {*1}
foreach unit $region_units {
  set output [[$unit getInst] findITerm [expr {[[$unit getMTerm] getName] eq "CLK" ? "GCLK" : "Y"}]]
  assign_ndr -ndr clock_trunk -net [[$output getNet] getName]
}
foreach net [concat [list $core_root_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The scan enable buffers, the moved controllers, the clock gates and the new
# buffers are legalized. The tree builder would move the roots to the middle of
# their trees, so they are then held in place.
detailed_placement
foreach gate {u_core_clock_controller.u_gate.u_cell u_smp_clock_controller.u_gate.u_cell} {
  lappend clock_root_cells $gate
}
foreach name $clock_root_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# OTHER CLOCK TREES
# Trees are built below the other root buffers, below the clock gates that they
# drive, and on scan_clk to the three muxes. The core_clk nets are held while
# the tree builder runs. Its wire repair (-repair_clock_nets) is left out, since
# it buffered the core_clk trunk again, and the smp_clk and hclk trees came out
# the same without it.
set core_nets [list $core_root_net]
set tree_nets [lrange $root_nets 1 end]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_core_clock_(trunk|region|branch|leaf)_} $name] || ([string match ICG* $master] && [dict exists $gate_flops [$inst findITerm CLK]])} {
    lappend core_nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  } elseif {[string match ICG* $master] && ![string match u_*_clock_controller.* $name]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm scan_clk] getNet]
set core_net_names [lmap net $core_nets {$net getName}]
set_dont_touch [get_nets $core_net_names]
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_APPLY_NDR)
unset_dont_touch [get_nets $core_net_names]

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

# The other macro clock pins join the nearest leaf net of their own tree.
set leaf_cache [dict create]
foreach {iterm root} $macro_clock_pins {
  if {$iterm in $core_macro_pins} {
    continue
  }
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

# LEAF SPLITS
# A leaf buffer whose sinks lie across a macro, or whose worst sink slew at
# the slow corner exceeds CTS_LEAF_SLEW on placement estimates, hands
# part of its sinks to a new buffer of its own cell, fed from its own input net.
# Sinks across a macro are parted until each group is clear of it, and a leaf
# over the slew bar is halved. Each buffer then stands at the centroid of its
# sinks. A leaf is a tree buffer that drives register or macro clock pins and
# no other buffer, and a clock gate on it moves with its group. This covers
# the tree builder's leaves too, which the layout of the core_clk tree above
# cannot reach.
proc clock_sink {iterm} {
  global macro_clock_ports
  set master [[$iterm getInst] getMaster]
  set pin_name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin_name in $macro_clock_ports}]
  }
  return [expr {[regexp {^(SDF|DFF|DLL)} [$master getName]] && $pin_name eq "CLK"}]
}

proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set registers 0
        break
      }
      incr registers [clock_sink $iterm]
      lappend sinks [list $iterm {*}[microns $iterm] 1]
    }
    if {$registers && [llength $sinks] > 1} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

set split_count 0
for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach leaf [leaf_buffers] {
    lassign $leaf inst sinks
    set worst 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 0.75 * $::env(CTS_LEAF_SLEW)} {
      puts [format "cts: leaf %s reads %.1f ps over %d sinks" [$inst getName] $worst [llength $sinks]]
    }
    if {[llength [across_macro $sinks]]} {
      set groups [bisect $sinks Inf Inf 1]
      set reason "lies across a macro"
    } elseif {$worst > $::env(CTS_LEAF_SLEW)} {
      set groups [bisect $sinks [expr {ceil([llength $sinks] / 2.0)}] Inf]
      set reason [format "reads %.1f ps" $worst]
    } else {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    place_clock_cell $inst {*}[centroid [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      set name u_clock_leaf_split_$split_count
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      place_clock_cell $buffer {*}[centroid $group]
      incr split_count
    }
    puts "cts: leaf [$inst getName] $reason over [llength $sinks] sinks, parted in [llength $groups]"
    incr split
  }
  puts "cts: leaf split round $round, $split leaves parted"
  if {!$split} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# CORE_CLK BALANCE
# Each region driver, then each branch buffer and clock gate, whose sinks arrive
# on average more than CTS_BALANCE_MARGIN ps before the latest such group at the
# slow corner gets a delay buffer in front of it, up to three in a row. A delay
# buffer stands halfway between the driver of its input's net and that input, so
# that it also halves the wire that the driver sees. In run 008, where each stood
# at its input, the eleven delay buffers on one region net spread over 73 x 63 um
# with 40 fF of wire, and read up to 99.4 ps of slew at global route.
proc sinks_below {input} {
  set inst [$input getInst]
  set pins {}
  set pending [list [[$inst findITerm [expr {[[$input getMTerm] getName] eq "CLK" ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend pins [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set pad_count 0
foreach inputs [list $region_units $branch_units] {
  set groups [lmap input $inputs {sinks_below $input}]
  for {set round 0} {$round < 3} {incr round} {
    set means [lmap pins $groups {mean_arrival $pins}]
    set target [tcl::mathfunc::max {*}$means]
    set padded 0
    foreach input $inputs mean $means {
      if {$mean < $target - $::env(CTS_BALANCE_MARGIN)} {
        lassign [microns $input] x y
        lassign [microns [[$input getNet] getFirstOutput]] driver_x driver_y
        add_clock_buffer $::env(CTS_PAD_BUFFER) u_core_clock_pad_$pad_count [list $input] \
          [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        incr pad_count
        incr padded
      }
    }
    puts [format "cts: balance round %d, latest group %.1f ps, %d delay buffers" $round $target $padded]
    if {!$padded} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
write_clock_report $build_dir/5_cts_clock_before_repair.rpt

# CHAIN ORDER
order_chains_by_leaf $build_dir/scan_chains_placed.txt $build_dir/scan_chains.txt $build_dir/synchronizers.txt
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at both.
# The scan links get their hold repair in shift mode.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set scan_inputs [hold_scan_inputs_apart]
repair_hold $::env(CTS_HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
repair_scan_chains $build_dir/scan_chains.txt

# CLOCK NET TYPE
# The root buffers' output nets come from the netlist through insert_buffer and
# keep the signal type, and the global router keeps only nets of the clock type
# to CLOCK_LAYERS. In run 019 the core_clk root net, from the root buffer to the
# four trunk repeaters, took 62 um of M3 and 30 um of M2 and read 77.2 ps at
# u_core_clock_trunk_1/A at the fast corner, over the 75 ps clock slew limit;
# on M5 and M6 in run 018 it read 57.3 ps. Each root net, and each net from a
# functional clock port to its controller, is given the clock type here.
foreach port {core_clk smp_clk hclk} {
  set port_net [[$block findBTerm $port] getNet]
  $port_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      [$output getNet] setSigType CLOCK
    }
  }
}
foreach net $root_nets {
  $net setSigType CLOCK
  puts "cts: [$net getName] given the clock type"
}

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
