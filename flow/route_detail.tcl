source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
flow_net_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::env(CLOCK_TRUNK_NETS)]
route_in_detail
check_antennas

save_stage
