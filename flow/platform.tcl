set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set vt_list {L R SL}

# PHYSICAL VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

# TIMING VIEWS
# The macros have one typical view, which stands in at both corners.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_list {
    dict for {group date} $lib_dates {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

proc load_design {odb_file} {
  read_db $odb_file
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DH* DLL*}
}

# HOLD REPAIR
# The delay cells (HB1xp67 to HB4xp67) fall under the *xp* pattern, which keeps
# the weak cells out of every other repair. Freed for hold alone, they give
# about 2.5 times a BUFx2's delay per cell (HB4xp67 RVT 33.8 ps at FF, against
# 12.8 ps, least load). With them, a trial repair in shift mode took HB4xp67
# only (655 cells for 723 endpoints).
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7*}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  set_flow_dont_use
}

proc set_flow_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 by case
# analysis, which leaves every register behind it unclocked. After reading a mode's
# SDC, the flow marks such pins don't-care so that those registers are timed, as
# sign-off times them. Returns the pins, whose own gating check is then void.
proc time_through_held_gates {} {
  set held {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  if {[llength $held]} {
    set_logic_dc $held
  }
  return $held
}
