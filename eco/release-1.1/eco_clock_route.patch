diff --git a/flow/eco.tcl b/flow/eco.tcl
index 6b045e7..bc47f9b 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -1,32 +1,42 @@
 source $::env(FLOW_DIR)/platform.tcl
 source $::env(FLOW_DIR)/reports.tcl
 source $::env(FLOW_DIR)/modes.tcl
+source $::env(FLOW_DIR)/clock_moves.tcl
+source $::env(FLOW_DIR)/port_buffers.tcl
 
 # The stage runs as a chain of sessions, since a session reads one mode only.
-# ECO_STEP names the session: vt (setup, hold and slew in ECO_MODE by Vt swaps
-# on the route stage's extraction) and report (timing of ECO_MODE on that
-# extraction). A Vt swap keeps the cell's layout, so the wires, the pins' access
-# and the extraction stay as they are, and the stage routes nothing.
+# ECO_STEP names the session: clock (buffers at clock ports, clock pins moved to
+# other tree drivers, hold delay cells at named pins, leaf splits, and their nets routed
+# again globally), route (detailed route and extraction), vt (setup, hold and
+# slew in ECO_MODE by Vt swaps on the extraction) and report (timing of ECO_MODE
+# on the extraction). The only cells that the stage adds are the port buffers,
+# the hold delay cells and the split leaves' buffers, each in a gap clear of its neighbours
+# (flow/port_buffers.tcl); it changes no cell's footprint: a Vt swap keeps the
+# cell's layout, so the wires and the pins' access stay as they are.
 set build_dir $::env(BUILD_DIR)
 set step $::env(ECO_STEP)
 set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
 set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/5_2_route.odb"}]
+set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
 
 read_db $input
 set ::clock_tree_built 1
 
 # The port budgets count from the register nearest the mean clock arrival,
 # chosen when the SDC is read. Read before the extraction, the choice moved
-# scan_in[3]'s hold by 3.4 ps against sign-off's (runs/013), so the extraction
-# comes first, as in sign-off.
-foreach corner {slow fast} {
-  read_spef -corner $corner $build_dir/5_2_route.spef
+# scan_in[3]'s hold by 3.4 ps against sign-off's (runs/013), so the sessions on
+# the eco's extraction read it first, as sign-off does.
+if {$step in {vt report}} {
+  foreach corner {slow fast} {
+    read_spef -corner $corner $build_dir/5_3_eco.spef
+  }
 }
 read_mode_constraints $mode
 set_flow_dont_use
 set_flow_parasitics
 set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
 set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
+set block [ord::get_db_block]
 
 proc write_mode_report {prefix} {
   write_timing_report $prefix
@@ -39,7 +49,135 @@ proc write_mode_report {prefix} {
   puts "eco: slew misses $slew_misses, capacitance misses $cap_misses"
 }
 
+proc signal_net {net} {
+  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
+}
+
+# Cells in the same row or the rows above and below that come within the halo
+# of the given cells.
+proc neighbours {cells} {
+  set block [ord::get_db_block]
+  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
+  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
+  set rows [dict create]
+  foreach inst [$block getInsts] {
+    if {![[$inst getMaster] isBlock]} {
+      dict lappend rows [[$inst getBBox] yMin] $inst
+    }
+  }
+  set found [dict create]
+  foreach inst $cells {
+    set box [$inst getBBox]
+    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
+      if {![dict exists $rows $y]} {
+        continue
+      }
+      foreach other [dict get $rows $y] {
+        set other_box [$other getBBox]
+        if {[$other_box xMax] + $halo >= [$box xMin] && [$other_box xMin] - $halo <= [$box xMax]} {
+          dict set found [$other getName] $other
+        }
+      }
+    }
+  }
+  return [dict values $found]
+}
+
 switch $step {
+  clock {
+    foreach corner {slow fast} {
+      read_spef -corner $corner $build_dir/5_2_route.spef
+    }
+    write_clock_report $build_dir/5_eco_before_clock.rpt
+    if {[llength $::env(ECO_CLOCK_MOVES)] == 0 && [llength $::env(ECO_PORT_BUFFERS)] == 0 && [llength $::env(ECO_HOLD_PINS)] == 0 && [llength $::env(ECO_LEAF_SPLITS)] == 0} {
+      puts "eco: no clock pin moves, port buffers or hold delay cells, the routed database goes on as it is"
+    } else {
+      global_route -start_incremental
+      set nets [buffer_clock_ports $::env(ECO_PORT_BUFFERS) $::env(ECO_PORT_BUFFER_CELL)]
+      lappend nets {*}[delay_hold_pins $::env(ECO_HOLD_PINS) $::env(ECO_HOLD_CELL)]
+      lappend nets {*}[split_leaves $::env(ECO_LEAF_SPLITS) $::env(ECO_LEAF_SPLIT_CELL)]
+      if {[llength $::env(ECO_CLOCK_MOVES)] > 0} {
+        lappend nets {*}[move_clock_pins $::env(ECO_CLOCK_MOVES)]
+      }
+      foreach net $nets {
+        if {[$net getWire] ne "NULL"} {
+          odb::dbWire_destroy [$net getWire]
+        }
+      }
+      puts "eco: [llength $nets] nets unrouted"
+      global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt
+    }
+    write_db $build_dir/5_3_eco_clock.odb
+  }
+
+  route {
+    global_connect
+
+    # Without clock pin moves or port buffers no net has changed since the route
+    # stage, whose detailed route is kept: the router would sweep the whole die
+    # again (about an hour on 6 threads for run 007) to find nothing to do.
+    if {[llength $::env(ECO_CLOCK_MOVES)] == 0 && [llength $::env(ECO_PORT_BUFFERS)] == 0 && [llength $::env(ECO_HOLD_PINS)] == 0 && [llength $::env(ECO_LEAF_SPLITS)] == 0} {
+      puts "eco: no clock pin moves, port buffers or hold delay cells, detailed routing left out"
+    } else {
+
+      # DETAILED ROUTE
+      # The router can stop with DRT-1231 on a pin of a net that no edit touched,
+      # as on u_gram_engine.hold_real[133]/D in a trial on run 006's database. The
+      # nets on that pin's cell and its neighbours then lose their wires, and the
+      # stage starts the router again in a new session.
+      set drc_report $build_dir/5_eco_drc.rpt
+      utl::teeStringBegin
+      set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
+      set output [utl::teeStringEnd]
+      if {$failed} {
+        set cells {}
+        foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $output] {
+          lappend cells [$block findInst [file dirname $pin]]
+        }
+        if {[llength $cells] == 0 || "NULL" in $cells} {
+          error $message
+        }
+        set nets [dict create]
+        foreach inst [concat $cells [neighbours $cells]] {
+          foreach iterm [$inst getITerms] {
+            if {[signal_net [$iterm getNet]]} {
+              dict set nets [[$iterm getNet] getName] [$iterm getNet]
+            }
+          }
+        }
+        foreach net [dict values $nets] {
+          if {[$net getWire] ne "NULL"} {
+            odb::dbWire_destroy [$net getWire]
+          }
+        }
+        write_db $build_dir/5_3_eco_retry.odb
+        error "eco: DRT-1231 on [llength $cells] pins in attempt $attempt, [dict size $nets] nets unrouted for the next"
+      }
+      set markers [drt::detailed_route_num_drvs]
+      for {set round 1} {$markers > 0 && $round <= $::env(ROUTE_DRC_ROUNDS)} {incr round} {
+        puts "eco: $markers markers, DRC round $round"
+        detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
+        set markers [drt::detailed_route_num_drvs]
+      }
+      puts "eco: $markers markers after detailed routing"
+      if {$markers > 0} {
+        write_db $build_dir/5_3_eco_drc.odb
+        error "eco: $markers DRC markers left, see $drc_report"
+      }
+    }
+    check_antennas -report_file $build_dir/5_eco_antennas.rpt
+    write_db $build_dir/5_3_eco_routed.odb
+
+    # EXTRACTED TIMING
+    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
+    write_spef $build_dir/5_3_eco.spef
+    foreach corner {slow fast} {
+      read_spef -corner $corner $build_dir/5_3_eco.spef
+    }
+    write_clock_report $build_dir/5_eco_routed_clock.rpt
+    write_mode_report $build_dir/5_eco_routed
+  }
+
   vt {
     source $::env(FLOW_DIR)/vt_swap.tcl
     write_mode_report $build_dir/5_eco_before_vt_$mode
