# CLOCKS
# Times in ps, loads in fF. Each clock is created on its port and reaches its
# registers through the clock controllers, so no generated clocks are needed.
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name smp_clk -period 1017.25 [get_ports smp_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# CLOCK-PATH TRANSITION
# The trees are built to this limit at the slow corner, and the tree builder and
# the repairs after it hold to it. It keeps register clock pins under 60 ps at
# the typical corner.
set_max_transition -clock_path 75 [all_clocks]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks smp_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Sign-off sessions and the flow after the tree set clock_tree_built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
