# FUNCTIONAL CROSSINGS
# core_clk, smp_clk and hclk are asynchronous. Every crossing between them goes
# through a two-flop synchronizer or carries data held stable by a synchronized
# handshake, so a path between two of them is bounded to the shorter period: a
# Gray-coded pointer then changes at most once within the window, and held data
# settles before the synchronized control that qualifies it. Hold between
# asynchronous clocks is no meaningful check.
set core_clk_period [get_property [get_clocks core_clk] period]
set functional_periods [list core_clk $core_clk_period smp_clk 1017.25 hclk 4000]
foreach {launch launch_period} $functional_periods {
  foreach {capture capture_period} $functional_periods {
    if {$launch eq $capture} {
      continue
    }
    # Crossing bound, the shorter period of the two clocks.
    set_max_delay -ignore_clock_latency [expr {min($launch_period, $capture_period)}] \
      -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# SCAN CLOCK CROSSINGS
# scan_clk meets the functional clocks at the scan and test ports, which are
# static while a functional clock runs (test_domain, and scan_in and scan_out
# in functional mode), and at hclk registers in capture mode. The ports already
# spend 40% of the scan period outside, so these paths are bounded to one
# scan_clk period rather than to the faster clock's.
foreach functional {core_clk smp_clk hclk} {
  # Bound from the scan and test ports, one scan_clk period.
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks $functional]
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $functional]
  # Bound to scan_out and to the capture-mode hclk registers, one scan_clk period.
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks $functional] -to [get_clocks scan_clk]
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [get_clocks $functional] -to [get_clocks scan_clk]
}

# RESET PORTS
# core_rst_n and smp_rst_n assert asynchronously and are released through each
# domain's reset synchronizer, so they take no input delay. The delay from each
# port to its synchronizer and through the test-mode reset bypass is bounded to
# one period of the domain clock instead.
# Core reset, one core_clk period.
set_max_delay $core_clk_period -from [get_ports core_rst_n]
# No hold check on an asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]
# Sample reset, one smp_clk period.
set_max_delay 1017.25 -from [get_ports smp_rst_n]
# No hold check on an asynchronous reset.
set_false_path -hold -from [get_ports smp_rst_n]
# hresetn is an AHB input, timed against hclk. Its core_clk copy is released
# through a synchronizer of its own, so the path there is bounded to one core_clk
# period after the input delay, as for core_rst_n.
# Fabric reset into core_clk, the AHB input delay and one core_clk period.
set_max_delay [expr {2200 + $core_clk_period}] -from [get_ports hresetn] -to [get_clocks core_clk]
