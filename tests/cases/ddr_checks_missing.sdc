# the functional constraints with the data checks at the link output muxes taken out again
source flow/sdc/func.sdc
foreach cell [get_cells u_core.u_link_transmitter.u_ddr_*.gen_bit*.u_mux] {
  set mux [get_full_name $cell]
  unset_data_check -rise_from [get_pins $mux/S] -to [get_pins $mux/A1] -setup
  unset_data_check -fall_from [get_pins $mux/S] -to [get_pins $mux/A1] -hold
  unset_data_check -fall_from [get_pins $mux/S] -to [get_pins $mux/A0] -setup
  unset_data_check -rise_from [get_pins $mux/S] -to [get_pins $mux/A0] -hold
}
