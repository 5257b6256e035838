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
# without a condition on SCE, so the hold checks from registers to the scan flops' D pins
# are cut in this mode. Their setup checks stay, so that every synchronizer keeps its bound,
# and the input ports keep their hold checks. The chain heads and lockup latches keep both.
# make scan-shift shows that every scan flop takes SCD with scan_en high.
set_false_path -hold -from [all_registers] \
  -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" *] -filter "name == D"]

# link outputs that carry no chain end
# In shift the tester strobes the chain ends on link_out_data[7:0] and masks link_out_valid
# and link_out_data[15:8]. Those keep a bound of one link cycle from any launch in place of
# the edges of link_out_clk, and no hold, as in capture.
set masked_outputs [get_ports {link_out_valid link_out_data[8] link_out_data[9] link_out_data[10] link_out_data[11] link_out_data[12] link_out_data[13] link_out_data[14] link_out_data[15]}]
set_max_delay -ignore_clock_latency $link_period -to $masked_outputs
set_false_path -hold -to $masked_outputs
