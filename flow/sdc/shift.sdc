set mode shift
set core_period 40.0
set pixel_period 40.0
set link_period 40.0
set test_period 100.0
source [file join [file dirname [info script]] clocks.sdc]

# mode levels
# the tap holds SCAN_MODE and scan_en is high. The tester drives core_clk, pix_clk and
# link_clk in phase, so chains that cross them are timed through their lockup latches.
set_case_analysis 1 [get_pins u_core.u_tap_controller.scan_mode_tck_reg/Q]
set_case_analysis 0 [get_pins u_core.u_tap_controller.bist_mode_tck_reg/Q]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
