source flow/config.tcl
source flow/legalize.tcl
source flow/macro_taps.tcl
source flow/clock_hold.tcl

# the round
# Round one repairs the routed database, round two round one's result, and round three the
# database with the scan-out delay cells, each on parasitics extracted from its input in a
# session of their own. A round's new cells and its reports
# take its prefix.
set prefix $::env(ECO_PREFIX)
read_db $::env(ECO_INPUT)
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
set_dont_use [lsearch -all -inline -not -exact $synth(dont_use) sg13g2_antennanp]
# no buf_1 in a round
# Repair sizes a new buffer on estimated wires. In R13's first round a buf_1 from slew
# repair met its estimate but drove 0.164 pF once routed (1.03 ns of slew, 0.86 ns of delay
# on the worst setup path), and R11's ROI queue slew misses sat behind another.
set_dont_use sg13g2_buf_1

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# parasitics of the routed wires, extracted after detailed routing
# Extraction in this session would change the router's wires before they are routed again.
read_spef -corner slow $::env(ECO_PARASITICS)_slow.spef
read_spef -corner fast $::env(ECO_PARASITICS)_fast.spef

# the double data rate outputs are judged one corner at a time, as after the tree
set forwarded_outputs [get_ports {link_out_valid link_out_data*}]
set_false_path -to $forwarded_outputs
report_slack "routed, forwarded outputs aside,"

# settings of this stage
set eco(setup_margin) 0.2
set eco(hold_margin) 0.1
set eco(slew_margin) 20
set eco(cap_margin) 20
set eco(far_sink_um) 300
# power recovery in the last round: the share of paths with slack to downsize along, and
# the setup slack at slow that the downsizing leaves
set eco(recover_power_pct) [expr {[info exists ::env(ECO_RECOVER_POWER)] ? $::env(ECO_RECOVER_POWER) : 0}]
set eco(recover_margin) 0.3
set eco(far_sink_buffer) sg13g2_buf_4
# the data ports with input or output delays (flow/sdc/ports.sdc)
set eco(port_inputs) {pix_valid pix_sof pix_data* link_in_valid link_in_data* tms tdi}
set eco(port_outputs) {link_out_valid link_out_data* tdo}

# slew and capacitance misses off the pads
# The output pad pins and their bond pads carry the board load and are judged by their own
# tables, so they never start a round. Any other miss does, even with timing met: R45's
# second and third rounds met timing and left a macro data pin at 0.64 ns against 0.595.
proc electrical_misses {path} {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    if {[string first / $pin] < 0 || [regexp {^(u_pad_[^/]+|gen_pad_[^/]+\.u_pad|IO_BOND_.*)/pad$} $pin]} {
      continue
    }
    dict set misses $pin 1
  }
  return [dict keys $misses]
}

# drivers of the misses sized up on the routed wires
# Repair reads the nets that it changes from the global routes, and on those R45's and R47's
# bank 4 A_DIN[61] met its limit, while the extraction gave 0.64 ns against 0.595 ns: a
# buf_2 drove the macro pin, a tap and a repeater 400 um apart. After the round's repairs,
# a miss whose net still has the driver and size that it had on the extracted wires gets
# that driver one size larger within its family (buf_2 to buf_4). A driver with no larger
# size, a port or a clock net driver is named and left, and the next extraction judges it.
proc miss_drivers {misses} {
  set drivers {}
  foreach pin $misses {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      error "miss pin $pin not found"
    }
    if {[get_property $sta_pin direction] eq "output"} {
      set driver_pin $sta_pin
    } else {
      set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"]
    }
    if {[llength $driver_pin] != 1} {
      dict set drivers $pin {}
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    dict set drivers $pin [list [get_full_name $driver_pin] [$inst getName] [[$inst getMaster] getName]]
  }
  return $drivers
}

proc size_up_drivers {drivers} {
  set db [ord::get_db]
  set sized {}
  dict for {pin driver} $drivers {
    if {$driver eq ""} {
      puts "slew miss at $pin: no single driving cell, left"
      continue
    }
    lassign $driver driver_name inst_name master
    set driver_pin [get_pins -quiet $driver_name]
    set inst [[ord::get_db_block] findInst $inst_name]
    set drivers_now [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver_pin eq "" || $inst eq "NULL" || [[$inst getMaster] getName] ne $master
        || [llength $drivers_now] != 1 || [get_full_name $drivers_now] ne $driver_name} {
      puts "slew miss at $pin: net or driver changed by the repairs"
      continue
    }
    if {$inst_name in $sized} {
      continue
    }
    set net [[sta::sta_to_db_pin $driver_pin] getNet]
    if {[$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"
        || ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size]} {
      puts "slew miss at $pin: driver $inst_name ($master) left"
      continue
    }
    set larger {}
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> candidate_size]
            && $candidate_size > $size && [$candidate getName] ni $::synth(dont_use)
            && ($larger eq "" || $candidate_size < [lindex $larger 1])} {
          set larger [list [$candidate getName] $candidate_size]
        }
      }
    }
    if {$larger eq ""} {
      puts "slew miss at $pin: driver $inst_name ($master) has no larger size, left"
      continue
    }
    replace_cell [get_cells -of_objects $driver_pin] [lindex $larger 0]
    lappend sized $inst_name
    puts "slew miss at $pin: driver $inst_name $master to [lindex $larger 0]"
  }
  return $sized
}

set db [ord::get_db]
set block [ord::get_db_block]
set misses [electrical_misses $build/reports/${prefix}_electrical_before.txt]
puts "$prefix: [llength $misses] slew or capacitance misses off the pads [lrange $misses 0 9]"
if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0 || [llength $misses] > 0
    || $eco(recover_power_pct) > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires
  global_route -start_incremental

  foreach {kind name value} $place(repair_free) {
    unset_case_analysis [get_$kind $name]
  }
  # the clock tree is held as at the tree stage (flow/clock_hold.tcl)
  set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
  set clock_drivers [hold_clock_tree $clock_nets]
  set drivers [miss_drivers $misses]
  # R07's routed database kept 136 slew and 85 capacitance misses at sign-off, more than
  # repair saw on its estimate: slew and capacitance are repaired with 20% to spare.
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
  # Repair reads the nets it changes from the global routes, and R07's ECO thought setup met
  # where sign-off found -0.451 ns at the framer's CRC terms, and hold met where sign-off found
  # -0.018 ns at four scan inputs: both repairs keep a margin for that.
  repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 \
    -max_utilization $place(max_utilization_pct)
  repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $place(max_utilization_pct)
  # Repair buffers sized for placement's estimates drive routed nets with slack to spare in
  # every readout cycle, so the last round can downsize along paths with slack. It comes
  # after the repairs, because slew repair after it stopped R46 with RSZ-0074.
  if {$eco(recover_power_pct) > 0} {
    repair_timing -recover_power $eco(recover_power_pct) -setup_margin $eco(recover_margin)
  }
  size_up_drivers $drivers
  release_clock_tree $clock_nets $clock_drivers
  foreach {kind name value} $place(repair_free) {
    set_case_analysis $value [get_$kind $name]
  }

  # observation taps back on the macro pin nets
  # A moved tap changes no cell, so its two nets are rerouted by name below.
  set tap_nets [move_macro_taps $block]

  # register clock pins far from their tree buffer
  # The tree builder hangs a few register clock pins on trunk nets, one of them 1.2 mm from
  # its driver, which gave 334 ps of clock slew at typical in R07 against 150 ps, and one
  # 568 um away still had 139 ps in R09. Each pin more than 300 um from its driver gets a
  # buffer beside it. This comes after the repairs,
  # which read parasitics that the new nets do not have yet.
  # Registers on port paths keep the tree's arrival: a buffer beside one makes it 0.2 ns
  # later than the rest of its port (R11: pix_clk port skew 0.5003 ns against 0.5 at a pixel
  # input register). They are found through the timing graph and left on their net.
  set port_registers {}
  foreach inst [concat \
      [get_fanout -from [get_ports $eco(port_inputs)] -endpoints_only -only_cells -flat] \
      [get_fanin -to [get_ports $eco(port_outputs)] -startpoints_only -only_cells -flat]] {
    set register [sta::sta_to_db_inst $inst]
    if {$register ne "NULL"} {
      dict set port_registers [$register getName] 1
    }
  }
  puts "$prefix: [dict size $port_registers] registers on port paths keep their clock net"
  if {[dict size $port_registers] == 0} {
    error "no register found on the port paths"
  }
  set dbu [$block getDefUnits]
  set far_sinks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N} \
          || ![regexp {^sg13g2_(s?dfrbp|dllrq|slgcp)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $eco(far_sink_um) * $dbu} {
        continue
      }
      if {[dict exists $port_registers [$inst getName]]} {
        puts "$prefix: [$inst getName] is on a port path and stays [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] um from [[$driver getInst] getName]"
        continue
      }
      set name "${prefix}_clock_sink_$far_sinks"
      set buffer [odb::dbInst_create $block [$db findMaster $eco(far_sink_buffer)] $name]
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "$prefix: $name beside [$inst getName], [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] um from [[$driver getInst] getName]"
      incr far_sinks
    }
  }

  # legalize new and resized cells only (flow/legalize.tcl)
  set changed [legalize_changed $block $before]
  puts "$prefix: [llength $changed] new or changed cells"

  # reroute every net on a changed cell
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $tap_nets {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_$prefix.rpt
  global_connect
  set route_arguments [list -droute_end_iter 64 -verbose 1 -output_drc $build/reports/${prefix}_drc.rpt]
  detailed_route {*}$route_arguments
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_arguments
    incr round
  }
  check_antennas -report_file $build/reports/${prefix}_antennas.txt
  # every net on its global-route estimate, not the routed wires
  # The routed wires are measured by the next session's extraction. On these estimates R13
  # and R14 read -0.080 ns at slow in every round, each time on the input path pix_data[3]
  # to scan_head_3, which no round changes and which the extraction finds met. The reports
  # below are written on the same estimates.
  estimate_parasitics -global_routing
  report_slack "after eco, every net on its global-route estimate (not the routed wires), forwarded outputs aside,"
}
unset_path_exceptions -to $forwarded_outputs
report_checks -path_delay max -group_path_count $place(worst_paths) -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $build/reports/${prefix}_setup.txt
report_checks -path_delay min -group_path_count $place(worst_paths) -format full_clock_expanded \
  -digits 3 > $build/reports/${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${prefix}_electrical.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(ECO_OUTPUT)
