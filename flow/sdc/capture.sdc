set mode capture
# the speed grade's period (8.333 or 7.5 ns), which the flow and each sign-off
# configuration set
set core_period $::env(CORE_PERIOD)
set pixel_period 10.0
set link_period 20.0
set test_period 100.0
source [file join [file dirname [info script]] clocks.sdc]

# mode levels
# the tap holds SCAN_MODE and scan_en is low, so every flop takes its functional input
# and the resets come straight from rst_n
set_case_analysis 1 [get_pins u_core.u_tap_controller.scan_mode_tck_reg/Q]
set_case_analysis 0 [get_pins u_core.u_tap_controller.bist_mode_tck_reg/Q]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# link outputs in capture
# The tester masks every link output in the capture cycle and strobes the chain ends on
# link_out_data[7:0] only in shift. Those ends stop on flops of all three functional clocks,
# so the outputs keep a bound of one link cycle from any launch in place of the edges of
# link_out_clk, and no hold.
set_max_delay -ignore_clock_latency $link_period -to [get_ports {link_out_valid link_out_data*}]
set_false_path -hold -to [get_ports {link_out_valid link_out_data*}]
