source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Long met3 wires in the channels break the side-area rule more often than the global route
# foretold, so diodes are added on the routed nets and the route is mended, a few rounds at most.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
check_antennas

save_stage
