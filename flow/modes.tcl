# The SDC measures the mean register arrival for the port budgets, and the
# registers behind the held root gates are clocked only once time_through_held_gates
# has run, so after the tree the SDC is read twice. A session reads one mode only,
# since an input delay with a reference pin cannot be replaced in OpenSTA.
proc read_mode_constraints {mode} {
  read_sdc constraints/oeq_$mode.sdc
  time_through_held_gates
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc constraints/oeq_$mode.sdc
  }
}

# SCAN LINKS IN FUNCTIONAL MODES
# The Liberty's SI hold arc carries no condition, so with scan_en held at 0 the
# timer still checks the links that only shifting uses, and hold repair would
# buffer them for a mode in which they carry nothing. With every SE pin proven
# at 0 by the case analysis, the flow's repair leaves them to the shift mode.
# The sign-off constraints keep the links timed in every mode.
proc hold_scan_inputs_apart {} {
  set scan_inputs {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] ne "0"} {
      error "modes: [get_full_name $enable] is not held at 0"
    }
    lappend scan_inputs [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  }
  set_false_path -hold -to $scan_inputs
  puts "modes: [llength $scan_inputs] scan inputs left to the shift mode's hold repair"
  return $scan_inputs
}
