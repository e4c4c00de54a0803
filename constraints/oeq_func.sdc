set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# MODE
# Test mode off: hclk flops run on hclk and resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Scan enable off: the controllers pass their functional clocks.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
