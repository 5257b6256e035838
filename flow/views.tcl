source flow/config.tcl

# hand-off views of the finished chip, one corner or one mode a session
# With several corners loaded the fast Liberty view took slow clock-to-output delays, and
# with several modes read into one session the modes' constraints merged, so every Liberty,
# SPEF and SDC view is written in a run of its own. The LEF comes with the typical corner.
set views $build/views
file mkdir $views
read_db $build/6_final.odb
set ::clock_tree_built 1

# constraints of one mode at one grade, as read on the final database with the clock tree propagated
# The view takes the name of the grade's sign-off configuration (VIEW_NAME), and the mode's SDC
# reads the grade's core period from CORE_PERIOD.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  foreach lib $kit(typ_libs) {
    read_liberty $lib
  }
  read_sdc flow/sdc/$mode.sdc
  set_propagated_clock [all_clocks]
  file mkdir $views/sdc
  write_sdc -no_timestamp $views/sdc/$::env(VIEW_NAME).$mode.sdc
  exit
}

set corner $::env(VIEW_CORNER)
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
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

# timing model in func mode, abstract
# The forwarded clock is deleted first. Defined on its own output port, it gave link_out_clk
# arcs related to that port, which the Liberty reader drops (STA-1212), so the model had no
# delay from link_clk to link_out_clk. The data arcs are the same either way.
delete_generated_clock [get_clocks link_out_clk]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
