set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# MODE
# Test mode on: hclk flops capture on scan_clk and the resets drive their domains directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable off: core and sample flops take their controller's functional pulse pair.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# TEST-MODE RESET PATHS
# The reset synchronizers pass the raw resets in test mode, so core_rst_n reaches
# the D inputs of hclk registers (AHB response through the window-denied logic),
# which run on scan_clk here. The tester changes the resets only outside the
# capture windows, so these paths are bounded by the capturing clock's period
# and not by core_clk's.
# Core reset into scan_clk registers, one scan_clk period.
set_max_delay 10000 -from [get_ports core_rst_n] -to [get_clocks scan_clk]
source $constraints_dir/derates.sdc
