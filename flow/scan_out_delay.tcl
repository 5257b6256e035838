source flow/config.tcl
source flow/legalize.tcl

read_db $build/5_4_eco.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
source flow/layers.tcl
set block [ord::get_db_block]

# delay cells on the scan outputs
# The output pad falls 0.44 ns sooner than it rises at the fast corner, and in shift the
# scan data falls where the forwarded clock rises. The DDR data passes three delay cells
# for this, the scan data none, so R11 missed output hold in shift by 0.212 ns at fast. Two
# delay cells go between each chain's last flop and its scan-out gate, beside the gate.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

set delays 2
set inserted 0
foreach inst [$block getInsts] {
  if {![regexp $scan(end_regexp) [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match u_core.u_test_control.* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set gate_pin [lindex $loads 0]
  set pin_name "[[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName]"
  lassign [[$gate_pin getInst] getLocation] x y
  for {set stage 0} {$stage < $delays} {incr stage} {
    set name "scan_out_delay_${inserted}_$stage"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
  }
  incr inserted
}
if {$inserted != $scan(chains)} {
  error "$inserted scan outputs found, expected $scan(chains)"
}

# legalize the new cells only (flow/legalize.tcl)
set changed [legalize_changed $block $before]
puts "scan out: [llength $changed] delay cells"

# route the changed nets
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build/reports/scan_out_drc.rpt
check_antennas -report_file $build/reports/scan_out_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/5_5_scan_out.odb
