source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl

set build_dir $::env(BUILD_DIR)
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]

# NETLIST AREA
# Taken from the synthesized netlist, ahead of the scan swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# An L in a 3:2 box, without the north-east notch, snapped to whole rows and
# sites. The box was sized to the target utilization at RTL freeze and is now
# fixed, so that a later synthesis keeps the declared outline.
set row_height 0.27
set site_width 0.054
set notch_x_fraction $::env(FLOORPLAN_NOTCH_X)
set notch_y_fraction $::env(FLOORPLAN_NOTCH_Y)
set height [expr {round($::env(FLOORPLAN_HEIGHT) / $row_height) * $row_height}]
set width [expr {round($::env(FLOORPLAN_WIDTH) / $site_width) * $site_width}]
set notch_x [expr {round($notch_x_fraction * $width / $site_width) * $site_width}]
set notch_y [expr {round($notch_y_fraction * $height / $row_height) * $row_height}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]

set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# EDGE ROWS
# The rails of the bottom row and of the east arm's top row lie half outside the
# die, where pdngen places no via, so these two rows are removed.
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set notch_y_dbu [ord::microns_to_dbu $notch_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || ([$box yMax] == $notch_y_dbu && [$box xMax] > $notch_x_dbu)} {
    odb::dbRow_destroy $row
  }
}

set report [open $build_dir/outline.txt w]
foreach {key value} [list \
    width_um $width height_um $height notch_x_um $notch_x notch_y_um $notch_y \
    l_area_um2 $l_area cell_area_um2 $cell_area macro_area_um2 $macro_area utilization $utilization] {
  puts $report [format "%-16s %.4f" $key $value]
}
close $report
puts [format "outline: %.3f x %.3f um, notch above x %.3f y %.3f, L %.1f um2, utilization %.4f" \
  $width $height $notch_x $notch_y $l_area $utilization]

# SCAN FLOPS
scan_swap_flops

# MACROS, TAPS, PINS
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

write_db $build_dir/2_floorplan.odb
