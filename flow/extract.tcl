source flow/config.tcl

# parasitics of the routed wires for an ECO round
# Extraction runs in a session of its own, because it changes the router's wires in memory.
set output $::env(EXTRACT_OUTPUT)
read_db $::env(EXTRACT_INPUT)
foreach lib $kit(slow_libs) {
  read_liberty $lib
}

# the kit's extraction rules and cut resistances, as sign-off extracts
# The rules of OpenROAD-flow-scripts and the technology LEF's via values read about 1 ns of
# setup better than sign-off on this die.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $output.spef

# slow and fast copies with the wire capacitance 12% above and below nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set input [open $output.spef r]
  set copy [open ${output}_$corner.spef w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $copy $line
  }
  close $input
  close $copy
}
