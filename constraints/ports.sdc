source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SAMPLE INTERFACE
set sample_inputs [get_ports {obs_data* obs_valid ref_data* ref_valid trigger}]
set_input_delay {*}[at_mean_arrival smp_clk] -max 460 $sample_inputs
set_input_delay {*}[at_mean_arrival smp_clk] -min 0 $sample_inputs

# COEFFICIENT STREAM
set_input_delay {*}[at_mean_arrival core_clk] -max 420 [get_ports coef_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports coef_ready]
set coefficient_outputs [get_ports {coef_data* coef_valid coef_first coef_last coef_enable}]
set_output_delay {*}[at_mean_arrival core_clk] -max 470 $coefficient_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $coefficient_outputs

# AHB PORT
# hresetn is released on an hclk edge as AHB-Lite requires, and the slave samples
# it to hold a transfer in the first cycle after the release, so it is timed as
# an AHB input.
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set_input_delay {*}[at_mean_arrival hclk] -max 2200 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# SCAN AND TEST
# 40% of the scan clock period.
set test_inputs [get_ports {scan_en scan_in* test_mode test_domain*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $test_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]
