# a 20 pF board load on link_out_data[0], beyond the 15 pF of its pad's tables
set_load 20 [get_ports {link_out_data[0]}]
