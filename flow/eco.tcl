source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

# The stage runs as a chain of sessions, since a session reads one mode only.
# ECO_STEP names the session: vt (setup, hold and slew in ECO_MODE by Vt swaps
# on the route stage's extraction) and report (timing of ECO_MODE on that
# extraction). A Vt swap keeps the cell's layout, so the wires, the pins' access
# and the extraction stay as they are, and the stage routes nothing.
set build_dir $::env(BUILD_DIR)
set step $::env(ECO_STEP)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/5_2_route.odb"}]

read_db $input
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read. Read before the extraction, the choice moved
# scan_in[3]'s hold by 3.4 ps against sign-off's (runs/013), so the extraction
# comes first, as in sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
read_mode_constraints $mode
set_flow_dont_use
set_flow_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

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

switch $step {
  vt {
    source $::env(FLOW_DIR)/vt_swap.tcl
    write_mode_report $build_dir/5_eco_before_vt_$mode
    vt_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_VT_PASSES)
    # After the hold swaps, which take cells to slower flavours.
    slew_repair $build_dir/5_eco_slew_$mode.rpt $::env(ECO_HOLD_MARGIN) $::env(ECO_VT_PASSES)
    write_mode_report $build_dir/5_eco_vt_$mode
    write_db $::env(ECO_OUTPUT)
  }

  report {
    write_clock_report $build_dir/5_eco_${mode}_clock.rpt
    write_mode_report $build_dir/5_eco_$mode
  }

  default {
    error "eco: unknown step $step"
  }
}
