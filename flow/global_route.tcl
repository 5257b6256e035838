source flow/config.tcl

read_db $build/4_cts.odb
define_corners slow fast
foreach lib $kit(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $kit(fast_libs) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/layers.tcl
# the antenna diode stays usable for repair_antennas
set_dont_use [lsearch -all -inline -not -exact $synth(dont_use) sg13g2_antennanp]

# global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# the double data rate outputs are judged one corner at a time, as after the tree
set forwarded_outputs [get_ports {link_out_valid link_out_data*}]
set_false_path -to $forwarded_outputs
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route, forwarded outputs aside, %s: setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# antennas
# Timing is not repaired here: the incremental route after a repair of this design took over
# 15 minutes, and the estimate from the guides reads setup worse than the extracted wires do.
# What remains is repaired on the routed database in the ECO stage.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "after antenna repair, forwarded outputs aside, %s: setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
unset_path_exceptions -to $forwarded_outputs
report_design_area
report_checks -path_delay max -group_path_count $place(worst_paths) -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build/reports/grt_setup.txt
report_checks -path_delay min -group_path_count $place(worst_paths) -format full_clock_expanded \
  -digits 3 > $build/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.txt

write_db $build/5_1_grt.odb
