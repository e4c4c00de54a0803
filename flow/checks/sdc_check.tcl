source $::env(FLOW_DIR)/platform.tcl

set build_dir $::env(BUILD_DIR)
set mode $::env(CHECK_MODE)
read_db $build_dir/4_place.odb

# The Makefile reads the warnings between these two lines.
puts "SDC READ BEGIN"
read_sdc constraints/oeq_$mode.sdc
puts "SDC READ END"

proc plain_name {name} {
  return [string map {\\ ""} $name]
}
set held [lmap pin [time_through_held_gates] {plain_name [get_full_name $pin]}]

# The check must be seen to reject a bad input: this deletes one clock. That run
# writes its own report, since make may run it beside the check of the same mode.
set report_name sdc_check_$mode
if {[info exists ::env(CHECK_DELETE_CLOCK)]} {
  delete_clock [get_clocks $::env(CHECK_DELETE_CLOCK)]
  puts "deleted clock $::env(CHECK_DELETE_CLOCK)"
  append report_name _without_$::env(CHECK_DELETE_CLOCK)
}

# UNCONSTRAINED ENDPOINTS
# The enables of clock gates that the mode holds have no check of their own, and an
# endpoint reached only from an asynchronous reset port is bounded by its set_max_delay.
set report $build_dir/logs/$report_name.setup
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
set bounded 0
set file [open $report]
foreach line [split [read $file] \n] {
  set name [plain_name [string trim $line]]
  if {![regexp {^[A-Za-z_]\S*$} $name] || $name in $held} {
    continue
  }
  if {[string first / $name] >= 0} {
    set endpoint [get_pins $name]
  } else {
    set endpoint [get_ports $name]
  }
  set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count 1]
  if {[llength $paths]} {
    incr bounded
    continue
  }
  lappend unconstrained $name
}
close $file

puts "$mode: [llength $held] held clock gate pins, $bounded endpoints bounded by set_max_delay alone,\
  [llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained]} {
  puts "FAIL: unconstrained endpoints in $mode mode: [lrange $unconstrained 0 19]"
  exit 1
}
