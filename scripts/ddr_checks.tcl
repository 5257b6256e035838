# usage: DATABASE=... CORNER=slow|fast MODE=func|shift|capture|bist [SPEF=...] [SDC=...]
#   openroad -exit -no_init scripts/ddr_checks.tcl
# Worst setup and hold slack of the data checks at the link output muxes, in one mode at
# one corner.
source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  fail "no database given in DATABASE"
}
read_db $::env(DATABASE)
set corner $::env(CORNER)
set mode $::env(MODE)
if {![info exists kit(${corner}_libs)]} {
  fail "no corner $corner"
}
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
set ::clock_tree_built 1
set sdc flow/sdc/$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source flow/layers.tcl
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    fail "no parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set data_pins [get_pins -of_objects [get_cells u_core.u_link_transmitter.u_ddr_*.gen_bit*.u_mux] -filter "name =~ A*"]
if {[llength $data_pins] != 36} {
  fail "expected 36 mux data pins, found [llength $data_pins]"
}
foreach {kind delay} {setup max hold min} {
  set worst ""
  set checks 0
  foreach pin $data_pins {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $path] == 0} {
      continue
    }
    incr checks
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if {$checks != 36} {
    fail "$mode $corner: $checks of 36 mux data pins have a $kind data check"
  }
  puts [format "%-8s %-5s %-5s data checks %d, worst slack %.3f ns at %s" $mode $corner $kind $checks {*}$worst]
}
