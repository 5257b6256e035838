source flow/config.tcl

# parasitics of the routed wires for the ECO stage
# Extraction runs in a session of its own, because it changes the router's wires in memory.
read_db $build/5_2_route.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/5_2_route.spef
