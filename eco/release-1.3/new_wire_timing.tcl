# usage: DATABASE=... CORNER=slow|typ|fast MODE=func|shift|capture|bist SPEF=... [SDC=...]
#   openroad -exit -no_init eco/new_wire_timing.tcl
# Worst setup and hold slack of the paths through each net that the change of release 1.3
# joined, in one mode at one corner, on sign-off's parasitics. Every new wire carries data,
# scan data or a reset.
source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DATABASE CORNER MODE SPEF} {
  if {![info exists ::env($name)]} {
    fail "no $name given"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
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
read_spef $::env(SPEF)

# the joined data and reset nets; the clock leaf is timed through the flop's own paths, and
# the scan enable branch net10715 is held by case analysis in every mode
set nets {
  net9610
  u_core.register_read_data[5]
  u_core.register_read_data[6]
  u_core.u_extractor.waited
  u_core.record_flags[1]
  u_core.u_register_file.status_read_data[5]
  u_core.u_register_file.status_read_data_n[6]
  u_core.u_register_file.status_read_data[6]
  u_core.u_register_file.wait_limit_seen
  u_core.u_register_file.wait_limit_seen_next_n
  u_core.u_register_file.wait_limit_seen_next
  u_core.u_framer.map_bits[6]
  net9132
}
# A kind with no path is listed: in shift mode scan enable selects every scan input, so the
# hold of paths into D pins is untimed there. A net with neither kind timed fails.
set failures 0
set untimed 0
foreach net_name $nets {
  set net [get_nets $net_name]
  if {[llength $net] != 1} {
    fail "no net $net_name"
  }
  set line [format "%-8s %-5s %-46s" $mode $corner $net_name]
  set timed 0
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $net -path_delay $delay]
    if {[llength $paths] == 0} {
      append line [format " %s untimed" $kind]
      incr untimed
      continue
    }
    incr timed
    set slack [get_property [lindex $paths 0] slack]
    append line [format " %s %+.3f" $kind $slack]
    if {$slack < 0.0} {
      incr failures
      append line " (missed)"
    }
  }
  if {$timed == 0} {
    incr failures
    append line " (no timed path)"
  }
  puts $line
}
if {$failures} {
  fail "$mode $corner: $failures nets missed or untimed"
}
puts "PASS $mode $corner: [llength $nets] nets, every timed check met, $untimed checks untimed"
