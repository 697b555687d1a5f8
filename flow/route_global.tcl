source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
flow_net_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::env(CLOCK_TRUNK_NETS)]
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Congestion is accepted so that the reports exist, and check-route judges it.
set tool_args [expr {[info exists ::env(GLOBAL_ROUTE_TOOL_ARGS)] ? $::env(GLOBAL_ROUTE_TOOL_ARGS) : ""}]
global_route -verbose -allow_congestion -congestion_report_file $::env(FLOW_OUTPUT)_congestion.rpt {*}$tool_args

# Diodes where a wire breaks an antenna rule, on cell inputs and on the SRAM input pins, which carry
# the gate area of the flow's copies of the SRAM LEFs; diodes alone, since repeaters put in here are
# never sized for the wires that follow
repair_antennas -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# Setup is repaired on the global routes where they miss by more than ROUTE_SETUP_MARGIN. The
# estimate on the global routes reads about 0.9 ns below sign-off's extraction of the routed layout
# (-0.44 against +0.45 ns in runs/r15), so a negative margin leaves the paths that the router will
# meet as they are, and takes on only those that a screen or a detour has pushed far apart.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_worst_slack -max
repair_in_place {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)}

# Hold is repaired once more on the global routes, where the clock wires are nearer to what the
# router makes than on the placement. On the placement estimate the mac_ inputs into the lane
# registers met hold by the 0.05 ns margin, and sign-off read 8.5 ps short of it on the routed
# layout of runs/r14; the global routes read 4 ps. The repair follows the diodes, whose loads it
# times. Only the ends under the margin are padded.
estimate_parasitics -global_routing
report_worst_slack -min
repair_in_place {flow_repair_hold_missed $::env(ROUTE_HOLD_MARGIN)}
write_global_route_segments $::env(FLOW_OUTPUT).segments

estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
