source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
flow_net_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::env(CLOCK_TRUNK_NETS)]
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ECO on the routed database. The repair stage's setup repair changes a few cells at a time, and on
# the layout of runs/r16 it left port 4's merge unit 0.99 ns short into its buffer, through a net of
# 0.556 pF that only a buffer shortens. Here setup is repaired with every move, the design rules of
# the nets that the last repair round buffered are repaired again, and only the nets that changed
# are routed again, in up to two rounds.
set eco_rounds 2

# the same timing on the kit's largest and smallest extraction rules as in flow/route_repair.tcl
proc time_extracted {output} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_MAX) -allow_connection_faults
  write_spef ${output}_max.spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_MIN) -allow_connection_faults
  write_spef ${output}_min.spef
  read_spef -corner slow ${output}_max.spef
  read_spef -corner fast ${output}_min.spef
}

# calls of the router while its count falls, as in flow/route_repair.tcl
proc route_calls {} {
  route_call
  for {set call 2} {$call <= $::env(ROUTE_CALLS) && [detailed_route_num_drvs] > 0} {incr call} {
    set before [detailed_route_num_drvs]
    route_call
    puts "route call $call: $before violations before, [detailed_route_num_drvs] after"
    if {[detailed_route_num_drvs] >= $before} {
      break
    }
  }
}

detailed_route -check_only -output_drc $::env(FLOW_OUTPUT)_drc.rpt
set violations [detailed_route_num_drvs]
puts "routed database: $violations violations"
if {$violations > $::env(ROUTE_OPEN_LIMIT)} {
  puts "route left open, no ECO"
  set eco_rounds 0
}

# Setup is judged as sign-off's functional mode times it, with test_mode and scan_en held at 0: the
# paths from these pins are timed in shift mode, at 40 ns.
set test_pins [get_ports {test_mode scan_en}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  estimate_parasitics -global_routing
  time_extracted $::env(FLOW_OUTPUT)
  set_case_analysis 0 $test_pins
  set setup [sta::worst_slack_cmd max]
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_worst_slack -max
  puts "ECO round $round: setup [expr {$setup < 0 ? {missed} : {met}}], $faults slew and load faults"
  if {$setup >= 0 && $faults == 0} {
    unset_case_analysis $test_pins
    break
  }
  repair_in_place {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  }
  unset_case_analysis $test_pins
  repair_in_place {flow_repair_hold_missed $::env(HOLD_MARGIN)}
  route_calls
  if {[check_antennas] > 0} {
    repair_antennas -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
    route_calls
  }
}
check_antennas

estimate_parasitics -global_routing
time_extracted $::env(FLOW_OUTPUT)
report_worst_slack -max
report_worst_slack -min
report_tns
set_case_analysis 0 $test_pins
puts "functional mode, test pins at 0:"
report_worst_slack -max
report_tns

save_stage
