set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set vertical_layer $::env(PIN_LAYER_VERTICAL)
set pin_length 0.24
set pin_width 0.024

# The grid's via stacks under the first M5 strap put M4 pads on the rail tracks
# at the strap's west edge. West ports on M4 end one track pitch short of that
# edge, so that a port on a rail track keeps the 40 nm end-to-end spacing.
set west_pin_length [expr {$::env(PDN_M5_OFFSET) - $::env(PDN_M5_WIDTH) / 2 - 0.048}]
if {$west_pin_length > $pin_length} {
  set west_pin_length $pin_length
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# M5 pins keep clear of the power grid's M5 straps (a VDD and VSS pair each pitch).
proc clear_of_straps {x} {
  set pitch $::env(PDN_M5_PITCH)
  set offset $::env(PDN_M5_OFFSET)
  set band_start [expr {$offset - 0.1}]
  set band_end [expr {$offset + 0.312 + 0.1}]
  while {1} {
    set phase [expr {fmod($x - $band_start, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase > $band_end - $band_start} {
      return $x
    }
    set x [expr {$x + 0.048}]
  }
}

# Pins go on routing tracks: M4 rows at 0.012 + 0.048 k, M5 columns at 0.012 + 0.048 k.
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc place_pin_row {pins edge start step} {
  global horizontal_layer vertical_layer pin_length west_pin_length pin_width notch_x notch_y
  set position $start
  foreach pin $pins {
    switch $edge {
      west {
        set location [list [expr {$west_pin_length / 2}] [on_track $position]]
        set layer $horizontal_layer
        set size [list $west_pin_length $pin_width]
      }
      notch_west {
        set location [list [expr {$notch_x - $pin_length / 2}] [on_track $position]]
        set layer $horizontal_layer
        set size [list $pin_length $pin_width]
      }
      south {
        set position [on_track [clear_of_straps $position]]
        set location [list $position [expr {$pin_length / 2}]]
        set layer $vertical_layer
        set size [list $pin_width $pin_length]
      }
      notch_north {
        set position [on_track [clear_of_straps $position]]
        set location [list $position [expr {$notch_y - $pin_length / 2}]]
        set layer $vertical_layer
        set size [list $pin_width $pin_length]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $step}]
  }
  return $position
}

proc spread {pins start end} {
  set step [expr {floor(($end - $start) / [llength $pins] / 0.048) * 0.048}]
  if {$step < 0.192} {
    error "pins: [llength $pins] pins do not fit between $start and $end"
  }
  return $step
}

# WEST EDGE
# Observation bus above the observation FIFO, reference bus below the reference FIFO,
# and the sample clock with its reset and trigger in the gap between the FIFOs.
set middle [expr {$height / 2}]
set obs_pins [concat obs_valid [bus obs_data 31]]
set ref_pins [concat [bus ref_data 63] ref_valid]
set obs_start [expr {$middle + $middle_gap + $fifo_height + 2 * $halo}]
place_pin_row $obs_pins west $obs_start [spread $obs_pins $obs_start [expr {$height - 1.0}]]
set ref_end [expr {$middle - $middle_gap - $fifo_height - 2 * $halo}]
place_pin_row $ref_pins west 1.0 [spread $ref_pins 1.0 $ref_end]
place_pin_row {trigger smp_clk smp_rst_n} west [expr {$middle - 1.0}] 1.0

# NOTCH EDGES
# The coefficient stream leaves at the notch's inner corner.
place_pin_row [bus coef_data 31] notch_west [expr {$notch_y + 1.0}] 0.384
place_pin_row [concat coef_valid coef_first coef_last coef_enable coef_ready [bus coef_data 63 32]] \
  notch_north [expr {$notch_x + 1.0}] 0.384

# SOUTH EDGE
# The AHB port lies west of core_rst_n, which enters under the elbow, and scan and
# test controls lie east of it.
set reset_x [expr {0.3 * $width}]
set ahb_pins [concat hclk hresetn hsel hwrite hready [bus htrans 1] [bus hsize 2] [bus haddr 11] [bus hwdata 31] \
  hreadyout hresp [bus hrdata 31] irq]
place_pin_row $ahb_pins south 2.0 [spread $ahb_pins 2.0 [expr {$reset_x - 2.0}]]
place_pin_row core_rst_n south [expr {$reset_x + 1.0}] 1.0
set test_pins [concat scan_clk scan_en test_mode [bus test_domain 1] [bus scan_in 15] [bus scan_out 15]]
place_pin_row $test_pins south [expr {$reset_x + 3.0}] 1.0

# core_clk enters below the centroid of its register and SRAM clock pins (x =
# 124.8 um in the placement of run 004), just west of band_ram0, where its
# controller and root driver have room beside it.
place_pin_row core_clk south 121.5 1.0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}
