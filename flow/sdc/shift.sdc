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

# functional inputs of the scan flops
# With scan_en high every scan flop takes SCD and never D, but the kit's Liberty checks D
# without a condition on SCE, so the D checks of the scan flops are cut in this mode. The
# chain heads and lockup latches keep theirs.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" *] -filter "name == D"]
