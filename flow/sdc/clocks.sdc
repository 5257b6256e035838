# clock sources
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name tck -period $test_period [get_ports tck]

# forwarded link clock
# link_clk reaches the pad through the select pin of the ddr clock mux. The clock is
# generated combinationally so that its latency follows that pin and never the path
# through the mux's data register.
create_generated_clock -name link_out_clk -combinational -source [get_ports link_clk] \
  -divide_by 1 [get_ports link_out_clk]

# uncertainty, 3% of the period for setup
foreach {clock period} [list core_clk $core_period pix_clk $pixel_period link_clk $link_period \
                          link_out_clk $link_period tck $test_period] {
  set_clock_uncertainty -setup [format %.3f [expr {0.03 * $period}]] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
