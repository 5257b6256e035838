set mode bist
# the speed grade's period (8.333 or 7.5 ns), which the flow and each sign-off
# configuration set
set core_period $::env(CORE_PERIOD)
set pixel_period 10.0
set link_period 20.0
set test_period 100.0
source [file join [file dirname [info script]] clocks.sdc]

# mode levels
# the tap holds MBIST_RUN or MBIST_STATUS, so its bist mode register is high
set_case_analysis 0 [get_pins u_core.u_tap_controller.scan_mode_tck_reg/Q]
set_case_analysis 1 [get_pins u_core.u_tap_controller.bist_mode_tck_reg/Q]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
