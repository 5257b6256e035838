# Power estimate of a placed, tree or routed database at the typical corner, for choosing
# power fixes before a full run. Sign-off's power check on a finished database judges them.
#
# Environment:
#   POWER_DB        the database to read
#   POWER_ACTIVITY  an activity file written by sign-off's power check (activity/activity.tcl
#                   under its output folder); pins that it does not name keep the default
#                   activity, and clock nets take their clock's
#   POWER_SPEF      optional: the database's typical parasitics; without it the wires are
#                   estimated from placement
#   POWER_OUT       the file for the figures
#   SDC_FUNC        the functional constraints
#
# The figures are the groups of OpenSTA's report_power (clock network, sequential,
# combinational, macro, pad) and the clock buffers by the clock that they carry. A group's
# estimate is compared only with an estimate made the same way.
source flow/config.tcl

foreach name {POWER_DB POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [list $::env(POWER_DB) $::env(POWER_ACTIVITY)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_db $::env(POWER_DB)
foreach lib $kit(typ_libs) {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/layers.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
# the specification's board load on every output
set_load 5.0 [all_outputs]

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# report_power's groups
set out [open $::env(POWER_OUT) w]
puts $out "database $::env(POWER_DB)"
puts $out "activity $::env(POWER_ACTIVITY)"
report_power -digits 6 > $::env(POWER_OUT).report
set groups {}
set in_table 0
set handle [open $::env(POWER_OUT).report]
while {[gets $handle line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
close $handle
foreach group {Clock Sequential Combinational Macro Pad Total} {
  if {![dict exists $groups $group]} {
    close $out
    error "report_power gave no $group row"
  }
  puts $out [format "group %-14s %9.3f mW" $group [expr {[dict get $groups $group] * 1e3}]]
}
puts $out [format "core (total less pads) %9.3f mW" \
  [expr {([dict get $groups Total] - [dict get $groups Pad]) * 1e3}]]

# clock buffers by master and by the clock net name that the tree builder gives them
set by_master {}
set count_master {}
foreach inst [get_cells -quiet clkbuf_*] {
  set master [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict incr count_master $master
  if {![dict exists $by_master $master]} {
    dict set by_master $master 0.0
  }
  dict set by_master $master [expr {[dict get $by_master $master] + $power}]
}
foreach master [lsort [dict keys $by_master]] {
  puts $out [format "clock buffers %-16s %5d %9.3f mW" $master [dict get $count_master $master] \
    [expr {[dict get $by_master $master] * 1e3}]]
}
close $out
puts "power estimate written to $::env(POWER_OUT)"
