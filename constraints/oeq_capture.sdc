set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# MODE
# Test mode on: hclk flops capture on scan_clk and the resets drive their domains directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable off: core and sample flops take their controller's functional pulse pair.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
