# budgets
# func and bist run the interfaces at speed and take the specification's budgets, shift and
# capture allow 0 to 40% of the period of the port's clock. Delays count from the clock's
# edge at its pad, as the interface specifies, so they name no reference pin.
set test_budget 0.4
if {$mode in {func bist}} {
  set pixel_budget {0.0 4.5}
  set link_input_budget {2.0 10.0}
  set link_output_budget {0.0 4.0}
} else {
  set pixel_budget [list 0.0 [expr {$test_budget * $pixel_period}]]
  set link_input_budget [list 0.0 [expr {$test_budget * $link_period}]]
  set link_output_budget [list 0.0 [expr {$test_budget * $link_period}]]
}

# pixel bus, scan inputs on pix_data[7:0]
set pixel_inputs [get_ports {pix_valid pix_sof pix_data*}]
set_input_delay -clock pix_clk -min [lindex $pixel_budget 0] $pixel_inputs
set_input_delay -clock pix_clk -max [lindex $pixel_budget 1] $pixel_inputs

# link input
set link_inputs [get_ports {link_in_valid link_in_data*}]
set_input_delay -clock link_clk -min [lindex $link_input_budget 0] $link_inputs
set_input_delay -clock link_clk -max [lindex $link_input_budget 1] $link_inputs

# link output, a beat on each edge of link_out_clk, scan outputs on link_out_data[7:0]
# In shift and capture the tester strobes the outputs once a cycle, so only the rising edge
# of link_out_clk counts there.
set link_outputs [get_ports {link_out_valid link_out_data*}]
set_output_delay -clock link_out_clk -min [lindex $link_output_budget 0] $link_outputs
set_output_delay -clock link_out_clk -max [lindex $link_output_budget 1] $link_outputs
if {$mode in {func bist}} {
  set_output_delay -clock link_out_clk -clock_fall -min [lindex $link_output_budget 0] -add_delay $link_outputs
  set_output_delay -clock link_out_clk -clock_fall -max [lindex $link_output_budget 1] -add_delay $link_outputs
}

# ddr beat registers
# Each beat register is loaded in the half cycle before the mux selects it, the rising beat
# on the falling edge of link_clk and the falling beat on the rising edge, so a change at a
# mux data input never reaches the port while that input is selected. Every port transition
# comes through the select pin, whose paths stay timed. A register reaches its mux some
# 8 ns inside the half cycle at the slow corner.
set_false_path -through [get_pins -of_objects [get_cells u_core.u_link_transmitter.u_ddr_*.gen_bit*.u_mux] \
  -filter "name =~ A*"] -to $link_outputs

# test access port
set tap_budget [list 0.0 [expr {$test_budget * $test_period}]]
set_input_delay -clock tck -min [lindex $tap_budget 0] [get_ports {tms tdi}]
set_input_delay -clock tck -max [lindex $tap_budget 1] [get_ports {tms tdi}]
set_output_delay -clock tck -min [lindex $tap_budget 0] [get_ports tdo]
set_output_delay -clock tck -max [lindex $tap_budget 1] [get_ports tdo]
