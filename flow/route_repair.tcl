source flow/load.tcl
source flow/routed.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Each corner is timed on its own extraction (time_extracted in flow/routed.tcl), so that hold
# repair sees what it costs in setup.
estimate_parasitics -global_routing
time_extracted $::env(FLOW_OUTPUT)
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew, load and slack are repaired on the extracted wires, and the routes of the nets that changed
# are made again by calls of the router while its count falls. Antenna rounds follow once, after the
# last repair, because each costs a further call of the router (on the layout of runs/r16 the first
# repair round's two calls took 1,046 s, and its first antenna round found 109 nets).
proc repair_routed {repairs} {
  repair_in_place $repairs
  route_calls
}

# A route that the router left far from closing is not repaired, because every repair round routes
# the design again for the router's whole time limit.
set drc_report [file rootname $::env(FLOW_INPUT_DB)]_drc.rpt
set route_violations [route_report_violations $drc_report]
puts "detailed route: $route_violations violations in $drc_report"
set route_open [expr {$route_violations > $::env(ROUTE_OPEN_LIMIT)}]

if {!$route_open} {
  repair_routed {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
}

# Nets that this repair buffered can come out of the router longer than their estimate, so design
# rules are repaired again on the routes as they came out, until the extraction shows none broken or
# a round no longer lowers their count.
set last_faults -1
for {set round 1} {$round <= $::env(ELECTRICAL_ROUNDS) && !$route_open} {incr round} {
  time_extracted $::env(FLOW_OUTPUT)
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "electrical round $round: $faults slew and load faults"
  if {$faults == 0 || ($last_faults >= 0 && $faults >= $last_faults)} {
    break
  }
  set last_faults $faults
  repair_routed {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells
  }
}

# diodes where the repaired nets break an antenna rule, each round routed again
if {!$route_open} {
  antenna_rounds " after the repairs"
}
check_antennas

time_extracted $::env(FLOW_OUTPUT)
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
