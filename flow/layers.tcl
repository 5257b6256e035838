set_routing_layers -signal $place(min_route_layer)-$place(max_route_layer)
foreach {layer adjustment} $place(route_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# wire parasitics correlated for the kit by OpenROAD-flow-scripts
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
