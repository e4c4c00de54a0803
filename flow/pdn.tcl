source $::env(FLOW_DIR)/platform.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, vertical M5 and M7, horizontal M6, and M8 and M9 for power alone.
# The block's supply pins are its M9 straps. The M2 rails double the rails'
# conductance, since the worst static drop of the first routed layout lay on M1
# at the ends of the row pieces beside the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $::env(PDN_M9_PITCH) -offset 2.0

# Default via arrays break V6 and V8 spacing, so their cut pitches are set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps across each macro's M4 supply stripes, joined to the core grid on M6.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# pdngen also makes pins where lower straps and rails meet the die edge: the
# block's supply pins are rebuilt from its M9 shapes alone.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

set_flow_parasitics
write_db $build_dir/3_pdn.odb
