source flow/config.tcl
source flow/macro_taps.tcl
source flow/clock_hold.tcl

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

# gated branch leaves filled to the fanout limit
# The tree builder clusters sinks only on nets of more than 200 sinks, so each gated branch
# was bisected down to leaves of about five sinks. Under each clock gate the register clock
# pins of its leaves are dealt again by position into groups of eight. Each group goes to the
# nearest leaf, which moves to the group's centre; the other leaves and the buffers that feed
# only them are removed.
proc split_by_position {sinks count} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set lower [expr {$count / 2}]
  set size [expr {int(ceil([llength $sinks] * $lower / double($count)))}]
  return [concat [split_by_position [lrange $sinks 0 [expr {$size - 1}]] $lower] \
    [split_by_position [lrange $sinks $size end] [expr {$count - $lower}]]]
}

# clock buffers without loads, and the buffers that fed only them
proc remove_unloaded_buffers {block names} {
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    if {$output ne "NULL"} {
      if {[llength [$output getBTerms]] > 0} {
        continue
      }
      if {[llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
        continue
      }
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend names [[$driver getInst] getName]
      }
    }
  }
  return $removed
}

set leaves_before 0
set leaves_after 0
set removed 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set leaves {}
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_* [$buffer getName]]} {
        continue
      }
      set output [[$buffer findITerm X] getNet]
      set loads {}
      set leaf 1
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[$inst isBlock] || ![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]} {
          set leaf 0
        }
        lappend loads [list $load {*}[$inst getLocation]]
      }
      if {$leaf} {
        lappend leaves $buffer
        lappend sinks {*}$loads
      } else {
        lappend nets $output
      }
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($cts(max_fanout))))}]
  if {$count >= [llength $leaves]} {
    continue
  }
  incr leaves_before [llength $leaves]
  incr leaves_after $count

  set groups [split_by_position $sinks $count]
  set pairs {}
  set centres {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    lappend centres [list $x $y]
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      lappend pairs [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] [expr {[llength $centres] - 1}] $leaf]
    }
  }
  set kept {}
  set chosen {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index leaf
    if {[dict exists $chosen $index] || [dict exists $kept $leaf]} {
      continue
    }
    dict set chosen $index $leaf
    dict set kept $leaf $index
  }

  dict for {index leaf} $chosen {
    set net [[$leaf findITerm X] getNet]
    foreach item [lindex $groups $index] {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $leaf setLocation {*}[lindex $centres $index]
    $leaf setPlacementStatus PLACED
  }

  set emptied [lmap leaf $leaves {expr {[dict exists $kept $leaf] ? [continue] : [$leaf getName]}}]
  incr removed [remove_unloaded_buffers $block $emptied]
}
puts "gated branch leaves $leaves_before filled into $leaves_after, clock buffers removed: $removed"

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

# chain heads on one inverter at the top of the pix_clk tree
# Each chain head takes the falling edge of pix_clk, and the pad's fall is 0.6 ns slower than
# its rise at the slow corner. Hung on leaves, the heads came about 1 ns after the mean arrival
# of the other pix_clk port registers. Their own inverters, moved up to the top nets, sat at
# the end of 0.5 to 1.3 mm of wire with input slews near 0.6 ns and still ended up to 0.49 ns
# late at sign-off. The heads in each group of the fanout limit now share one strong inverter
# placed among them, whose input is the first net below the pad driver.
set block [ord::get_db_block]
set heads {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_head_\d+$} [$inst getName]]} {
    lappend heads [list $inst [lindex [$inst getLocation] 0]]
  }
}
if {[llength $heads] == 0} {
  error "no chain heads found"
}
set leaf [[[[[[lindex $heads 0 0] findITerm CLK] getNet] getFirstOutput] getInst] findITerm A]
set top [$leaf getNet]
while {1} {
  set driver [$top getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "[$top getName]: no buffered path to the pix_clk pad"
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver ne "NULL" && [string match sg13g2_IOPad* [[[$upper_driver getInst] getMaster] getName]]} {
    break
  }
  set top $upper
}
set inverter_master [[ord::get_db] findMaster $cts(head_inverter)]
set heads [lsort -integer -index 1 $heads]
set group 0
set feeds {}
for {set first 0} {$first < [llength $heads]} {incr first $cts(max_fanout)} {
  set inverter [odb::dbInst_create $block $inverter_master scan_head_clock_$group]
  set net [odb::dbNet_create $block scan_head_clock_$group]
  $net setSigType CLOCK
  [$inverter findITerm A] connect $top
  [$inverter findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach item [lrange $heads $first [expr {$first + $cts(max_fanout) - 1}]] {
    set clock_pin [[lindex $item 0] findITerm CLK]
    set old_net [$clock_pin getNet]
    set old_inverter [[$old_net getFirstOutput] getInst]
    $clock_pin disconnect
    if {[llength [$old_net getITerms]] == 1} {
      lappend feeds [[[[$old_inverter findITerm A] getNet] getFirstOutput] getInst]
      odb::dbInst_destroy $old_inverter
      odb::dbNet_destroy $old_net
    }
    $clock_pin connect $net
    lassign [[lindex $item 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inverter setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inverter setPlacementStatus PLACED
  incr group
}

# The tree builder's long-wire repair put buffers between the leaves and the far old
# inverters. Once those inverters are gone such a buffer drives nothing, so it goes too.
set feeds [lmap buffer [lsort -unique $feeds] {expr {[string match sg13g2_buf_* [[$buffer getMaster] getName]] ? [$buffer getName] : [continue]}}]
puts "buffers left without loads by the old head inverters, removed: [remove_unloaded_buffers $block $feeds]"

global_connect
detailed_placement
estimate_parasitics -placement

# port registers on a branch net
# The tree builder can hang a sink on a branch net near a branch point, one buffer level above
# the leaves. A link_clk port register placed so arrived 0.25 ns ahead of the other eight and
# broke the port skew bar (release 1.4's first routed run), so each port register on a net that
# also drives clock buffers gets a leaf buffer of its own.
set leaf_master [[ord::get_db] findMaster $cts(leaf_buffer)]
set port_leaves 0
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match scan_head_* [$inst getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set branch 1
    }
  }
  if {!$branch} {
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master port_leaf_$port_leaves]
  set leaf [odb::dbNet_create $block port_leaf_$port_leaves]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $clock_pin disconnect
  $clock_pin connect $leaf
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: leaf buffer port_leaf_$port_leaves on [$net getName]"
  incr port_leaves
}
puts "port registers given a leaf buffer: $port_leaves"
if {$port_leaves > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set head_clock_pins {}
foreach pin [all_registers -clock [get_clocks $scan(head_clock_port)] -clock_pins] {
  dict set head_clock_pins [get_full_name $pin] 1
}
set port_arrivals {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match scan_head_* $cell] || ![dict exists $head_clock_pins $cell/CLK]} {
    continue
  }
  lappend port_arrivals [get_property [get_pins $cell/CLK] arrival_max_rise]
}
set half_period [expr {[get_property [get_clocks $scan(head_clock_port)] period] / 2.0}]
set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts [format "chain heads on %s: %d other pix_clk port registers, mean arrival %.3f ns" \
  [$top getName] [llength $port_arrivals] $mean]
foreach item $heads {
  set pin [get_pins [[lindex $item 0] getName]/CLK]
  puts [format "%s: %.3f ns after the falling edge, %+.3f ns from the mean, slew %.3f ns" \
    [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $half_period}] \
    [expr {[get_property $pin arrival_max_rise] - $half_period - $mean}] [get_property $pin slew_max]]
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
# Clock nets and the cells that drive them are held while repair runs. Setup repair
# otherwise put a buffer into the tck tree, which moved the tdo launch 0.16 ns later and
# spread tck's registers by 0.4 ns, and with the nets alone held it sized a root-to-leaf
# branch of the macros' core_clk tree up to sg13g2_buf_16 (five buffers, found after the
# gated handshake registers went in), which adds readout power in every cycle.
set block [ord::get_db_block]
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set clock_drivers [hold_clock_tree $clock_nets]
repair_timing -setup -repair_tns 100 -max_utilization $place(max_utilization_pct)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization_pct)
release_clock_tree $clock_nets $clock_drivers
foreach {kind name value} $place(repair_free) {
  set_case_analysis $value [get_$kind $name]
}
move_macro_taps $block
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
