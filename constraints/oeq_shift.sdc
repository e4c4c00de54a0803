set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# MODE
# Test mode on: hclk flops run on scan_clk and the resets drive their domains directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable on: every scan flop shifts on scan_clk through the root muxes.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
