source flow/config.tcl

read_db $build/3_place.odb
define_corners slow fast
foreach lib $kit(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $kit(fast_libs) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FUNC)
source flow/layers.tcl
set_dont_use $synth(dont_use)

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most. The
# trunk is buffered every 400 um, since at 100 um the trunks across the 5.7 mm core grew to
# 19 levels and 5.6 ns. Leaves are sg13g2_buf_4, which drives eight clock pins and their
# wire within the slew limit, and gated branches start from sg13g2_buf_8: with the largest
# cells everywhere the tree drew a third of the core's readout power. link_out_clk has no
# sinks of its own and gets no tree.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts(max_fanout) \
  -distance_between_buffers $cts(buffer_distance_um) -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -buf_list $cts(buffers) -root_buf $cts(root_buffer) -tree_buf $cts(tree_buffer) \
  -sink_clustering_buffer $cts(leaf_buffer)
report_cts -out_file $build/reports/cts_tree.txt

# clock buffers over the kit's fanout limit
# The tree builder leaves the roots of some gated branches with 16 sinks. Their loads are
# split by position into groups of eight, each behind a copy of the buffer.
set block [ord::get_db_block]
set split 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  set net [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $loads] <= $cts(max_fanout)} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / double($cts(max_fanout))))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name "[$buffer getName]_split_$first"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $branch
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  incr split
}
global_connect
puts "clock buffers split for fanout: $split"

estimate_parasitics -placement
detailed_placement

# port budgets and latencies follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# forwarded clock select from the earliest data leaf
# The output muxes' select pins hang on several leaves of the link_clk tree, 0.3 ns apart.
# The clock mux takes the leaf that reaches a data mux first, so that data follows clock.
set earliest ""
set earliest_arrival 1e9
foreach pin [get_pins -of_objects [get_cells u_core.u_link_transmitter.u_ddr_data*u_mux] -filter "name == S"] {
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival < $earliest_arrival} {
    set earliest_arrival $arrival
    set earliest [get_full_name [get_nets -of_objects $pin]]
  }
}
set clock_mux_name [get_full_name [get_cells u_core.u_link_transmitter.u_ddr_clock*u_mux]]
set select_pin [get_pins $clock_mux_name/S]
disconnect_pin [get_full_name [get_nets -of_objects $select_pin]] $select_pin
connect_pin $earliest $select_pin
puts "$clock_mux_name select on $earliest"
estimate_parasitics -placement

# chain heads near the mean arrival of the pix_clk port registers
# Each chain head takes the falling edge of pix_clk through its own inverter, which the tree
# builder hangs on a leaf. The pad's slower fall and the inverter then put the heads about
# 1 ns after the mean arrival of the other pix_clk port registers at the slow corner, twice
# the port skew that sign-off allows. Each inverter is moved up its branch to the tree net
# whose falling arrival brings the head closest to that mean, on a driver below the
# fanout limit.
set head_pins [get_pins scan_head_*/CLK]
set port_arrivals {}
set head_clock_pins {}
foreach pin [all_registers -clock [get_clocks $scan(head_clock_port)] -clock_pins] {
  dict set head_clock_pins [get_full_name $pin] 1
}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match scan_head_* [get_full_name $cell]]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  if {[dict exists $head_clock_pins [get_full_name $clock_pin]]} {
    lappend port_arrivals [get_property $clock_pin arrival_max_rise]
  }
}
if {[llength $port_arrivals] == 0 || [llength $head_pins] == 0} {
  error "no pix_clk port registers or chain heads found"
}
set half_period [expr {[get_property [get_clocks $scan(head_clock_port)] period] / 2.0}]
set target [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] + $half_period}]
puts [format "chain heads: %d pix_clk port registers at the slow corner, mean arrival %.3f ns" \
  [llength $port_arrivals] [expr {$target - $half_period}]]
# The move is repeated from the new net, since the wire to a higher net adds its own delay.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach pin $head_pins {
    set head_name [get_full_name [get_cells -of_objects $pin]]
    set inverter [[[[$block findInst $head_name] findITerm CLK] getNet] getFirstOutput]
    if {$inverter eq "NULL" || ![string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]} {
      error "$head_name: no clock inverter"
    }
    set inverter [$inverter getInst]
    set inverter_input [$inverter findITerm A]
    set arrival [get_property $pin arrival_max_rise]
    set leaf [$inverter_input getNet]
    set leaf_fall [get_property [get_pins [[[$leaf getFirstOutput] getInst] getName]/X] arrival_max_fall]
    # walk up the branch, buffer by buffer, and keep the best net
    set best $leaf
    set best_error [expr {abs($arrival - $target)}]
    set net $leaf
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
      set estimate [expr {$arrival - $leaf_fall \
        + [get_property [get_pins [[$upper getInst] getName]/X] arrival_max_fall]}]
      if {$loads < $cts(max_fanout) && abs($estimate - $target) < $best_error - 0.05} {
        set best $net
        set best_error [expr {abs($estimate - $target)}]
      }
    }
    if {$best ne $leaf} {
      $inverter_input disconnect
      $inverter_input connect $best
    }
  }
  estimate_parasitics -placement
}
foreach pin $head_pins {
  set inverter [[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet] getFirstOutput]
  puts [format "%s on %s: arrival %.3f ns after the falling edge, %+.3f ns from the mean, inverter input slew %.3f ns" \
    [get_full_name $pin] [[[[$inverter getInst] findITerm A] getNet] getName] \
    [expr {[get_property $pin arrival_max_rise] - $half_period}] \
    [expr {[get_property $pin arrival_max_rise] - $target}] \
    [get_property [get_pins [[$inverter getInst] getName]/A] slew_max]]
}

report_clock_skew -setup -digits 3 > $build/reports/cts_skew.txt
report_clock_latency -digits 3 > $build/reports/cts_latency.txt
foreach corner {slow fast} {
  puts [format "before repair %s: setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# setup and hold repair at both corners with the scan enable free
# Hold is repaired with the scan enable and scan mode free, so that shift paths get their
# buffers here. The double data rate outputs are left out: with two corners in one session
# the forwarded clock's latency mixes them, which shows misses of 5 ns that a single corner
# does not have, and repair would load the matched data paths with delay cells.
set forwarded_outputs [get_ports {link_out_valid link_out_data*}]
set_false_path -to $forwarded_outputs
foreach {kind name value} $place(repair_free) {
  unset_case_analysis [get_$kind $name]
}
repair_timing -setup -repair_tns 100 -max_utilization $place(max_utilization_pct)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization_pct)
foreach {kind name value} $place(repair_free) {
  set_case_analysis $value [get_$kind $name]
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "after repair, forwarded outputs aside, %s: setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
unset_path_exceptions -to $forwarded_outputs
report_design_area
report_clock_skew -setup -digits 3 >> $build/reports/cts_skew.txt
report_clock_latency -digits 3 >> $build/reports/cts_latency.txt
report_checks -path_delay max -group_path_count $place(worst_paths) -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count $place(worst_paths) -format full_clock_expanded \
  -digits 3 > $build/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt

write_db $build/4_1_cts.odb
