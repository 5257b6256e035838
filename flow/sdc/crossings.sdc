set fastest_period [expr {min($core_period, $pixel_period, $link_period)}]

# functional clock crossings
# Every path between two of these clocks ends in a two-flop synchronizer or a fifo entry
# that is read only after its pointer has crossed, so it is bounded by the faster clock's
# period, clock latency aside, and has no hold check.
# In shift the tester drives the three clocks in phase and these paths are timed.
if {$mode ne "shift"} {
  set pair_bound [expr {min($core_period, $pixel_period)}]
  # pixel fifo write pointer, entries and flush handshake, pixel reset level into the core
  set_max_delay $pair_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
  # pixel fifo read pointer and flush handshake, pixel soft reset pulse
  set_max_delay $pair_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

  set pair_bound [expr {min($core_period, $link_period)}]
  # command fifo write pointer, entries and flush handshake, record fifo read pointer and
  # flush handshake, SOFT_RESET toggle and domains
  set_max_delay $pair_bound -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
  # record fifo write pointer, entries and flush handshake, command fifo read pointer and
  # flush handshake, link soft reset pulse
  set_max_delay $pair_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
}

# test clock crossings
set pair_bound [expr {min($core_period, $test_period)}]
# bist mode level from the tap into its synchronizer, bounded like the others
set_max_delay $pair_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# bist done into its synchronizer, and the result fields that the tap captures only
# once done has crossed
set_max_delay $pair_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# asynchronous inputs
# rst_n asserts at once and is released through a reset synchronizer in each domain, or
# directly in scan mode with the clocks held, so it is bounded and has no hold check
set_max_delay $fastest_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the tap asynchronously and is released while tck is idle
set_max_delay $test_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
