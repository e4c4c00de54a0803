# The source of a scan input through buffers and delay cells: an instance or a port.
proc chain_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# CHAIN REPAIR
# Hold repair has been seen to leave a scan input open, or to move it onto a
# buffer of another chain. Each link of the stitched chains is traced back to
# the cell or port ahead of it, and a wrong link is joined again to that output.
proc repair_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set file [open $chain_file]
  set lines [split [read $file] "\n"]
  close $file

  # The report names instances without the escapes before brackets.
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }

  set checked 0
  set repaired 0
  set previous ""
  foreach line $lines {
    if {[regexp {^chain (\d+)} $line -> index]} {
      set previous "scan_in\[$index\]"
      continue
    }
    if {![regexp {^\s+(flop|lockup) (\S+)} $line -> kind name]} {
      continue
    }
    if {![dict exists $by_name $name]} {
      error "chains: $name of $chain_file is missing"
    }
    set inst [dict get $by_name $name]
    set iterm [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
    incr checked
    if {[chain_source [$iterm getNet]] ne $previous} {
      if {[string match scan_in* $previous]} {
        set source_net [[$block findBTerm $previous] getNet]
      } else {
        set source_inst [dict get $by_name $previous]
        set source_net [[$source_inst findITerm [expr {[string match SDFH* [[$source_inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
      }
      puts "chains: $name joined again to $previous"
      $iterm disconnect
      $iterm connect $source_net
      incr repaired
    }
    set previous $name
  }
  puts "chains: $checked links checked, $repaired joined again"
  return $repaired
}
