source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$timing_driven} {
  flow_global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  puts "no constraints: global placement by wire length alone"
  flow_global_placement -density $::env(PLACE_DENSITY)
}

save_stage
