source flow/config.tcl
source flow/macro_taps.tcl

# hold repair in a test mode
# Scan inputs and link inputs have no hold budget in shift and capture, which the functional
# constraints of the tree stage do not show. Each test mode gets a session of its own, since
# a second set of constraints cannot replace the first in one session. Setup is judged again
# in func at global routing.
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_INPUT)
define_corners slow fast
foreach lib $kit(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $kit(fast_libs) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
source flow/layers.tcl
set_dont_use $synth(dont_use)
estimate_parasitics -placement

# the double data rate outputs are left out, as in the tree stage
set_false_path -to [get_ports {link_out_valid link_out_data*}]
foreach corner {slow fast} {
  puts [format "%s before repair %s: hold wns %.3f tns %.2f" $mode $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization_pct)
move_macro_taps [ord::get_db_block]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s after repair %s: hold wns %.3f tns %.2f" $mode $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay min -group_path_count $place(worst_paths) -format full_clock_expanded \
  -digits 3 > $build/reports/hold_$mode.txt

write_db $::env(HOLD_OUTPUT)
