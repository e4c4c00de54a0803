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
