set mode capture
set core_period 8.333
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
