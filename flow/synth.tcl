package require json

set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set vt_list $::env(SYNTH_VT)
set primary_vt [lindex $vt_list 0]

# LIBRARIES
# Slow corner only. The flops and the clock cells come from the first Vt.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set cell_libs {}
foreach vt $vt_list {
  dict for {group date} $lib_dates {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  file join $::env(PLATFORM_DIR) lib NLDM $name.lib
}]

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  yosys read_liberty -lib -overwrite $lib
}

# READ RTL
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set files [dict get $design files]
set top [dict get $design top]

yosys read_slang --top $top -G LANES=$::env(LANES) --keep-hierarchy \
  --blackboxed-module clock_gate --blackboxed-module clock_mux {*}$files

# The RTL's clock gate and clock mux are behavioural; these modules put kit cells in their place.
yosys read_verilog -overwrite $::env(FLOW_DIR)/cells/clock_gate.v $::env(FLOW_DIR)/cells/clock_mux.v
yosys hierarchy -check -top $top

# Assertions are for simulation only; left in, they would become comparators.
yosys chformal -remove

# REGISTER ARRAYS
# Arrays become flops one word each, under the RTL's indices. Left to the coarse step,
# memory_share joins constant-address ports into 128-bit words, and the flops of a
# shift register such as the decimator's history then carry no RTL name.
yosys proc
yosys memory -nowiden

# Every RTL register keeps a flop of its own. opt_merge would otherwise join
# registers whose next states are equal, and the joined flop carries one name only.
yosys setattr -set keep 1 t:\$*dff*

# COARSE SYNTHESIS
# State machines keep the RTL's encoding. Recoded, their flops have no partner in
# the RTL, and the comparison of the two from random start states then reports
# every register that they steer.
yosys synth -top $top -run :fine -nofsm
yosys opt -full

# FINE SYNTHESIS
# No adder map: the generic adders are mapped by ABC, which is faster here than FAx1 chains.
yosys synth -top $top -run fine:check -noabc
yosys opt_clean -purge

# CLOCK GATES
# Single-bit flops here, so the minimum counts bits. SE is tied low here and moved to scan_en by the scan script.
yosys clockgate -pos ICGx1_ASAP7_75t_${primary_vt} ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCKGATE_MIN_FLOPS)

# FLOP NAMES
yosys splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# MAPPING
yosys dfflibmap -liberty $flop_lib {*}$dont_use
yosys opt
# ABC's default script spends many minutes in fraig and scorr on wide datapaths, so
# this one maps for delay straight after choice computation and then sizes.
set delay $::env(SYNTH_DELAY_TARGET_PS)
set abc_script "+strash;&get,-n;&st;&dch;&nf,-D,$delay;&put;buffer,-c;topo;stime,-c;upsize,-D,$delay,-c;dnsize,-D,$delay,-c"
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraints "set_load 3.898"
close $constraints
yosys abc -script $abc_script -constr $build_dir/abc.constr -D $delay {*}$liberty_args {*}$dont_use
yosys opt_clean -purge
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${primary_vt} H -locell TIELOx1_ASAP7_75t_${primary_vt} L

# CELLS PER UNIT
yosys tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_args
yosys tee -q -o $build_dir/synth_stat_hier.txt stat -top $top {*}$stat_args

set stat [json::json2dict [read [open $build_dir/synth_stat.json]]]
set modules [dict create]
dict for {name data} [dict get $stat modules] {
  dict set modules [string trimleft $name \\] $data
}

# Yosys gives each module's area with its submodules, and its cell count without them.
proc cell_count {module} {
  upvar modules modules
  set data [dict get $modules $module]
  set total [dict get $data num_cells]
  dict for {type count} [dict get $data num_cells_by_type] {
    set type [string trimleft $type \\]
    if {[dict exists $modules $type]} {
      set total [expr {$total + $count * [cell_count $type]}]
    }
  }
  return $total
}

set report [open $build_dir/synth_stat.txt w]
puts $report [format "%-36s %-20s %8s %12s" instance module cells area_um2]
set top_data [dict get $modules $top]
dict for {type count} [dict get $top_data num_cells_by_type] {
  set type [string trimleft $type \\]
  if {[dict exists $modules $type]} {
    regexp {^[^$]+} $type rtl_module
    set instance [string range $type [string length "$rtl_module\$$top."] end]
    if {$instance eq ""} {
      set instance "($count shared)"
    }
    puts $report [format "%-36s %-20s %8d %12.1f" $instance $rtl_module [cell_count $type] [dict get $modules $type area]]
  }
}
puts $report [format "%-36s %-20s %8d %12.1f" "(total, LANES=$::env(LANES))" $top [cell_count $top] [dict get $top_data area]]
close $report

# SYNCHRONIZERS
# Their instance paths, for the scan stitch, which keeps each first stage off a chain's end.
set synchronizers [open $build_dir/synchronizers.txt w]
foreach module [lsort [dict keys $modules]] {
  if {[regexp "^(synchronizer|reset_sync)\\\$$top\\.(.+)\$" $module -> kind path]} {
    puts $synchronizers "$path $kind"
  }
}
close $synchronizers

# FLAT NETLIST
# Public cell names before flattening, so that every cell carries its instance path.
yosys rename -enumerate -pattern _%_ t:*
yosys flatten
yosys opt_clean -purge
yosys insbuf -buf BUFx2_ASAP7_75t_${primary_vt} A Y
yosys check -assert
yosys tee -q -o $build_dir/synth_stat_flat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
