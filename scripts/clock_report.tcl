# usage: DATABASE=... CORNER=slow|fast [SPEF=...] [PORT_TABLE=...] openroad -exit -no_init scripts/clock_report.tcl
# Insertion delay and skew of each clock at its registers' clock pins, over all of them and
# over those on port paths, at one corner.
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
if {![info exists kit(${corner}_libs)]} {
  fail "no corner $corner"
}
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
source flow/layers.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# registers that take an input port or drive an output port
set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  foreach cell [get_cells -of_objects $pin] {
    dict set port_registers [get_full_name $cell] 1
  }
}

set table {}
foreach clock {core_clk pix_clk link_clk tck} {
  set all {}
  set ports {}
  set port_names {}
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    # A register behind a clock inverter, such as a chain head, captures on the rising edge
    # at its pin that the clock's falling edge makes: its rising arrival is then later than
    # its falling one, and its insertion delay counts from the falling edge at half the
    # period. Unclocked pins (gated off in func mode) have no arrival.
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] \
        || [string match -nocase *inf* $rise] || [string match -nocase *inf* $fall]} {
      continue
    }
    set arrival $rise
    if {$fall < $rise} {
      set arrival [expr {$rise - $half_period}]
    }
    lappend all $arrival
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $arrival
      lappend port_names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $all] == 0} {
    fail "$corner $clock: no register arrival"
  }
  set all [lsort -real $all]
  set line [format "%-5s %-9s registers %5d  insertion %.3f to %.3f ns  skew %.3f ns" $corner $clock \
    [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  if {[llength $ports] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    foreach name $port_names arrival $ports {
      lappend table [list $clock $name $arrival [expr {$arrival - $mean}]]
    }
    set ports [lsort -real $ports]
    set farthest [expr {max([lindex $ports end] - $mean, $mean - [lindex $ports 0])}]
    append line [format "  port registers %d, mean %.3f ns, skew %.3f ns, farthest %.3f ns from the mean" \
      [llength $ports] $mean [expr {[lindex $ports end] - [lindex $ports 0]}] $farthest]
  }
  puts $line
}

# every port register against its clock's mean
if {[info exists ::env(PORT_TABLE)]} {
  set out [open $::env(PORT_TABLE) w]
  puts $out [format "%-8s %-60s %10s %10s" clock register arrival offset]
  foreach row [lsort -index 0 [lsort -real -decreasing -index 3 $table]] {
    puts $out [format "%-8s %-60s %10.3f %+10.3f" {*}$row]
  }
  close $out
}
