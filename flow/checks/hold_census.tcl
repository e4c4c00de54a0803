source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set build_dir $::env(BUILD_DIR)
set mode $::env(CENSUS_MODE)
set report_file $::env(CENSUS_REPORT)
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $build_dir/scan_chains.txt] {
  if {![file exists $file]} {
    error "census: $file is missing"
  }
}

# STAGE OF EACH HOLD BUFFER
# A buffer belongs to the first stage whose database holds it.
set stage_of [dict create]
foreach {stage odb_name} $::env(CENSUS_STAGES) {
  set file $build_dir/$odb_name.odb
  if {![file exists $file]} {
    error "census: $file is missing"
  }
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  odb::dbDatabase_destroy $stage_db
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints $mode
set_flow_parasitics
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ENDPOINTS OF EACH HOLD BUFFER
# The pins that a buffer reaches through other hold buffers, inverters and
# buffers, by kind. A scan flop has QN only, so a buffer on a flop's output
# often drives the inverter that makes Q, and the pins behind that inverter are
# the ones it serves. A buffer that reaches a scan input counts as a scan
# link's, whatever else it drives.
proc hold_sinks {inst {depth 0}} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]] || ($depth < 3 && [regexp {^(INV|BUF)} [[$load getMaster] getName]])} {
      lappend sinks {*}[hold_sinks $load [expr {$depth + 1}]]
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

proc sink_kind {sink} {
  if {[catch {$sink getInst} inst]} {
    return "output port"
  }
  set master [$inst getMaster]
  set pin [[$sink getMTerm] getName]
  if {[$master isBlock]} {
    return "macro input"
  }
  if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
    return "scan SI"
  }
  if {[regexp {^(SDFH|DFF|DLL)} [$master getName]] && $pin eq "D"} {
    return "functional D"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  return "logic input"
}

set census [dict create]
set stages [concat [dict keys [dict create {*}$::env(CENSUS_STAGES)]] unknown]
set kinds {"scan SI" "functional D" "macro input" "output port" "clock gate" "logic input" "no load"}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set found [lsort -unique [lmap sink [hold_sinks $inst] {sink_kind $sink}]]
  set kind [expr {[llength $found] == 0 ? "no load" : [lindex $found 0]}]
  foreach candidate $kinds {
    if {$candidate in $found} {
      set kind $candidate
      break
    }
  }
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "unknown"}]
  dict incr census "$stage,$kind"
}

set out [open $report_file w]
puts $out "Hold buffers of $build_dir/6_final.odb by stage and by endpoint kind"
puts $out [format "%-14s %8s %12s %12s %12s %12s %12s %8s %8s" stage "scan SI" "functional D" "macro input" "output port" "clock gate" "logic input" "no load" total]
set column_totals [dict create]
foreach stage $stages {
  set row {}
  set total 0
  foreach kind $kinds {
    set count [expr {[dict exists $census "$stage,$kind"] ? [dict get $census "$stage,$kind"] : 0}]
    lappend row $count
    incr total $count
    dict incr column_totals $kind $count
  }
  puts $out [format "%-14s %8d %12d %12d %12d %12d %12d %8d %8d" $stage {*}$row $total]
}
set totals [lmap kind $kinds {dict get $column_totals $kind}]
puts $out [format "%-14s %8d %12d %12d %12d %12d %12d %8d %8d" all {*}$totals [tcl::mathop::+ {*}$totals]]

# SCAN LINKS
# Each link of the chains, from the flop or port ahead of it to the scan input,
# by whether both flops hang on one leaf. Slacks are the worst of both corners,
# in ps: extracted as built, estimated as built, and estimated with the link's
# hold buffers taken out (the scan input joined straight to the output ahead).
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set links {}
set file [open $build_dir/scan_chains.txt]
set previous ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+)} $line -> index]} {
    set previous "scan_in\[$index\]"
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {![regexp {^\s+(flop|lockup) (\S+) } $line -> kind name]} {
    error "census: unread line '$line' in scan_chains.txt"
  }
  set inst [dict get $by_name $name]
  set pin [expr {$kind eq "flop" ? "SI" : "D"}]
  if {[string match scan_in* $previous]} {
    set source [[$block findBTerm $previous] getNet]
    set relation port
  } else {
    set source_inst [dict get $by_name $previous]
    set source [[$source_inst findITerm [expr {[string match SDFH* [[$source_inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
    set relation [expr {[clock_leaf $source_inst] eq [clock_leaf $inst] ? "within" : "across"}]
  }
  set iterm [$inst findITerm $pin]
  lappend links [list $iterm $source $relation [expr {[$iterm getNet] ne $source}] "[$inst getName]/$pin"]
  set previous $name
}
close $file

proc link_slacks {links} {
  lmap link $links {get_property [sta::find_pin [lindex $link 4]] slack_min}
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set extracted [link_slacks $links]
estimate_parasitics -placement
set estimated [link_slacks $links]
foreach link $links {
  if {[lindex $link 3]} {
    [lindex $link 0] disconnect
    [lindex $link 0] connect [lindex $link 1]
  }
}
estimate_parasitics -placement
set unbuffered [link_slacks $links]

puts $out "\nScan links in $mode mode, slack in ps (worst of both corners)"
puts $out [format "%-8s %-9s %6s %26s %26s %8s %8s %8s" leaves buffered links "extracted min/median" "unbuffered min/median" "<0" "<10" "<15"]
set groups [dict create]
foreach link $links slack $unbuffered extracted_slack $extracted {
  if {$slack eq "INF" || $extracted_slack eq "INF"} {
    continue
  }
  set key "[lindex $link 2] [expr {[lindex $link 3] ? "yes" : "no"}]"
  dict lappend groups $key [list $slack $extracted_slack]
}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set raw [lsort -real [lmap value $values {lindex $value 0}]]
  set built [lsort -real [lmap value $values {lindex $value 1}]]
  set count [llength $raw]
  set middle [expr {$count / 2}]
  set below {}
  foreach limit {0 10 15} {
    lappend below [llength [lmap value $raw {if {$value < $limit} {set value} else continue}]]
  }
  puts $out [format "%-8s %-9s %6d %12.1f / %-11.1f %12.1f / %-11.1f %8d %8d %8d" {*}$key $count \
    [lindex $built 0] [lindex $built $middle] [lindex $raw 0] [lindex $raw $middle] {*}$below]
}

set differences [lsort -real [lmap built $extracted estimate $estimated {
  if {$built eq "INF" || $estimate eq "INF"} continue
  expr {$built - $estimate}
}]]
set count [llength $differences]
puts $out "\nExtracted less estimated hold slack of the links as built, ps ($count links):"
foreach {label fraction} {min 0 1% 0.01 5% 0.05 median 0.5 95% 0.95 99% 0.99 max 1} {
  puts -nonewline $out [format " %s %.1f" $label [lindex $differences [expr {min($count - 1, int($fraction * $count))}]]]
}
puts $out ""
foreach limit {-5 -10 -15} {
  puts $out "  below $limit ps: [llength [lmap value $differences {if {$value < $limit} {set value} else continue}]]"
}

# PATHS OF A SAMPLE
# The first four buffered links of each kind, with their buffers taken out, at the fast corner.
puts $out "\nSample paths (buffers taken out), fast corner:"
close $out
set sample [dict create]
foreach link $links {
  set relation [lindex $link 2]
  if {![lindex $link 3] || $relation eq "port" || ([dict exists $sample $relation] && [dict get $sample $relation] >= 4)} {
    continue
  }
  dict incr sample $relation
  report_checks -path_delay min -corner fast -to [sta::find_pin [lindex $link 4]] \
    -format full_clock_expanded -digits 1 >> $report_file
}
puts "census: report in $report_file"
