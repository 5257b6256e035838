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
# Each beat register is loaded in the half cycle before its mux selects it, the rising beat
# on the falling edge of link_clk and the falling beat on the rising edge, so every port
# transition comes through the select pin, whose paths stay timed. The paths from the beat
# registers through the mux data pins to the ports are therefore false. Data checks at each
# mux time what the false path leaves out: setup of the half-cycle load to the edge that
# selects the register, and hold against the edge at which the mux stops selecting it, on
# which the same register is loaded again.
set ddr_muxes [get_cells u_core.u_link_transmitter.u_ddr_*.gen_bit*.u_mux]
foreach cell $ddr_muxes {
  set mux [get_full_name $cell]
  set select [get_pins $mux/S]
  set_data_check -rise_from $select -to [get_pins $mux/A1] -setup 0.0
  set_data_check -fall_from $select -to [get_pins $mux/A1] -hold 0.0
  set_data_check -fall_from $select -to [get_pins $mux/A0] -setup 0.0
  set_data_check -rise_from $select -to [get_pins $mux/A0] -hold 0.0
}
set ddr_data_pins [get_pins -of_objects $ddr_muxes -filter "name =~ A*"]
# data checks are zero-cycle in STA: setup moves to the next selecting edge, half a cycle
# after the register's own edge, as the RTL loads it
set_multicycle_path -setup 1 -through $ddr_data_pins
# and hold stays on the deselecting edge itself, the edge that reloads the register
set_multicycle_path -hold -1 -through $ddr_data_pins
# port transitions come only through the select, which the data checks above make safe
set_false_path -through $ddr_data_pins -to $link_outputs

# test access port
set tap_budget [list 0.0 [expr {$test_budget * $test_period}]]
set_input_delay -clock tck -min [lindex $tap_budget 0] [get_ports {tms tdi}]
set_input_delay -clock tck -max [lindex $tap_budget 1] [get_ports {tms tdi}]
set_output_delay -clock tck -min [lindex $tap_budget 0] [get_ports tdo]
set_output_delay -clock tck -max [lindex $tap_budget 1] [get_ports tdo]
