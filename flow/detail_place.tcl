source flow/config.tcl
source flow/macro_taps.tcl

read_db $build/3_3_spares.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source flow/layers.tcl

# ddr delay cells
# the delay cells behind the link output muxes set the receiver's hold margin, so no
# repair may resize or remove them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core.u_link_transmitter.u_ddr_data.gen_delayed.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the pin-edge registers held still for the placer may now be resized and legalized
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# electrical repair with the scan enable free
# The functional constraints hold scan_en and the scan mode level at 0, and a constant net is
# never buffered, so the scan enable with one load for every scan flop would keep its slew.
foreach {kind name value} $place(repair_free) {
  unset_case_analysis [get_$kind $name]
}
estimate_parasitics -placement
set_dont_use $place(repair_dont_use)
repair_design -max_wire_length $place(max_wire_length_um)
unset_dont_use $place(repair_dont_use)
detailed_placement
foreach {kind name value} $place(repair_free) {
  set_case_analysis $value [get_$kind $name]
}

# setup repair at the slow corner with on-chip variation
# The clock nets from the pads stay as they are for the clock tree, although the DDR outputs
# also read link_clk as data.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pad_output [[$iterm getInst] findITerm p2c]
      if {$pad_output ne "NULL" && [$pad_output getNet] ne "NULL"} {
        lappend clock_nets [$pad_output getNet]
        [$pad_output getNet] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement
set_timing_derate -late [expr {1.0 + $place(derate)}]
set_timing_derate -early [expr {1.0 - $place(derate)}]
repair_timing -setup -repair_tns 100 -max_utilization $place(max_utilization_pct)
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# observation taps back on the macro pin nets
move_macro_taps $block
detailed_placement
optimize_mirroring
check_placement -verbose

# spare cells fixed where legalized
foreach inst [$block getInsts] {
  if {[string match "$spare(prefix)_*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $place(worst_paths) -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count $place(worst_paths) -format full_clock_expanded \
  -digits 3 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

write_db $build/3_place.odb
