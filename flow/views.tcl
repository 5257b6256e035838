source flow/config.tcl

# hand-off views of the finished chip, one corner a session
# With several corners loaded the fast view would take slow clock-to-output delays, so each
# Liberty view is written in a run of its own. The LEF and the netlist come with the typical
# corner's run.
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
read_db $build/6_final.odb
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# parasitics with the kit's rules and cut resistances, scaled for the corner
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/$design.$corner.raw.spef
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set input [open $views/$design.$corner.raw.spef r]
set output [open $views/$design.$corner.spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $scale PF"
  }
  puts $output $line
}
close $input
close $output
file delete $views/$design.$corner.raw.spef
read_spef $views/$design.$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file mkdir $views/sdc
  foreach sdc [glob flow/sdc/*.sdc] {
    file copy -force $sdc $views/sdc
  }
}
