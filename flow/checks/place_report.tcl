source $::env(FLOW_DIR)/platform.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_place.odb
read_sdc constraints/oeq_func.sdc
time_through_held_gates
set_flow_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# DENSITY MAP
# Standard-cell area over the free site area of each bin, in percent. Macros and the notch count
# as no free area, so a bin with none prints as a dash.
set bin 15.0
set columns [expr {int(ceil($width / $bin))}]
set rows [expr {int(ceil($height / $bin))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set cell_area($column,$row) 0.0
    set site_area($column,$row) 0.0
  }
}

proc add_box {array_name x0 y0 x1 y1} {
  upvar $array_name area
  global bin columns rows
  set first_column [expr {max(0, int($x0 / $bin))}]
  set last_column [expr {min($columns - 1, int($x1 / $bin))}]
  set first_row [expr {max(0, int($y0 / $bin))}]
  set last_row [expr {min($rows - 1, int($y1 / $bin))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set overlap_x [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
      set overlap_y [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set area($column,$row) [expr {$area($column,$row) + $overlap_x * $overlap_y}]
      }
    }
  }
}

foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  add_box site_area [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  add_box cell_area [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Rows print north first, as the layout is seen. The elbow is x below 0.6 W and y below 0.5 H.
puts "density map, ${bin} um bins, percent of free site area (x to the east, north at the top)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.0f |" [expr {$row * $bin}]]
  for {set column 0} {$column < $columns} {incr column} {
    if {$site_area($column,$row) < 0.1 * $bin * $bin} {
      append line "    -"
    } else {
      append line [format " %4.0f" [expr {100.0 * $cell_area($column,$row) / $site_area($column,$row)}]]
    }
  }
  puts $line
}
set elbow_cells 0.0
set elbow_sites 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {($column + 1) * $bin <= 0.6 * $width && ($row + 1) * $bin <= 0.5 * $height} {
      set elbow_cells [expr {$elbow_cells + $cell_area($column,$row)}]
      set elbow_sites [expr {$elbow_sites + $site_area($column,$row)}]
    }
  }
}
puts [format "elbow density %.1f%% over %.0f um2 of free sites" [expr {100.0 * $elbow_cells / $elbow_sites}] $elbow_sites]

# COEFFICIENT PORTS
report_checks -path_delay max -corner slow -to [get_ports coef_*] -group_path_count 3 -format full -digits 1
report_checks -path_delay max -corner slow -from [get_ports coef_ready] -group_path_count 1 -format full -digits 1
report_checks -path_delay min -corner fast -to [get_ports coef_*] -group_path_count 1 -format full -digits 1
