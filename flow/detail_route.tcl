source flow/config.tcl

read_db $build/5_1_grt.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
source flow/layers.tcl

# detailed route
set route_arguments [list -droute_end_iter 64 -verbose 1 -output_drc $build/reports/route_drc.rpt]
detailed_route {*}$route_arguments

# antennas left by the router
# Each round reroutes only the nets with new diodes, and three rounds are enough where the
# ratio margin at global route did its job.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $build/reports/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $build/5_2_route.odb
