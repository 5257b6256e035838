# usage: DATABASE=... CORNER=slow|typ|fast SPEF=... [CASE=...] openroad -exit -no_init scripts/bondpad_slew.tcl
# Stands in for sign-off at the output bond pads, whose pins it holds to the core's slew
# limit but will not take under [[timing.macro_pin]]: each bond pad pin must see no more
# slew than its output pad's listed pad pin, and that pad must work inside its own delay
# tables (input slew at c2p and the load at pad within the table indices).
source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DATABASE CORNER SPEF} {
  if {![info exists ::env($name)]} {
    fail "no $name given"
  }
}
if {![file exists $::env(DATABASE)] || ![file exists $::env(SPEF)]} {
  fail "missing $::env(DATABASE) or $::env(SPEF)"
}
set corner $::env(CORNER)
read_db $::env(DATABASE)
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
read_spef $::env(SPEF)

# table indices of each output pad master, from its Liberty
set pad_lib [lsearch -inline $kit(${corner}_libs) *sg13g2_io*]
set text [read [open $pad_lib]]
set ranges {}
foreach master {sg13g2_IOPadOut16mA sg13g2_IOPadTriOut16mA} {
  set start [string first "cell ($master)" $text]
  if {$start < 0 || ![regexp -start $start {rise_transition[^\{]*\{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);} \
      $text -> slews loads]} {
    fail "$master: no rise_transition table in $pad_lib"
  }
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  dict set ranges $master [list [lindex $slews 0] [lindex $slews end] [lindex $loads 0] [lindex $loads end]]
}

set block [ord::get_db_block]
set checked 0
set failures 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $ranges $master]} {
    continue
  }
  set pad [$inst getName]
  set bond [$block findInst "IO_BOND_$pad"]
  if {$bond eq "NULL"} {
    fail "$pad has no bond pad"
  }
  lassign [dict get $ranges $master] slew_low slew_high load_low load_high
  set input_slew [get_property [get_pins $pad/c2p] slew_max]
  set pad_slew [get_property [get_pins $pad/pad] slew_max]
  set bond_slew [get_property [get_pins [$bond getName]/pad] slew_max]
  set load [expr {[[get_nets -of_objects [get_pins $pad/pad]] capacitance [sta::cmd_scene] max] * 1e12}]
  set line [format "%-5s %-36s c2p %.3f ns, load %.2f pF, pad %.3f ns, bond pad %.3f ns" \
    $corner $pad $input_slew $load $pad_slew $bond_slew]
  if {$bond_slew > $pad_slew + 0.001} {
    puts "FAIL $line: bond pad slew above the pad pin's"
    incr failures
  } elseif {$input_slew < $slew_low || $input_slew > $slew_high || $load < $load_low || $load > $load_high} {
    puts "FAIL $line: outside the table of $master ($slew_low to $slew_high ns, $load_low to $load_high pF)"
    incr failures
  } else {
    puts $line
  }
  incr checked
}
if {$checked != 19} {
  fail "$checked output pads checked, expected 19"
}
if {$failures > 0} {
  fail "$failures of $checked output pads"
}
puts "bond pad slew: $checked output pads pass at $corner"
