source flow/load.tcl
source flow/routed.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
flow_net_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::env(CLOCK_TRUNK_NETS)]
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ECO on the routed database:
# - On a route with more violations than ROUTE_OPEN_LIMIT, only the detours are routed again and
#   the hold misses padded.
# - Nets that the router took round the edge of the die, and clock trunk nets longer than their
#   greatest length, are routed again first (route_detours in flow/routed.tcl), and again after
#   each routing of changed nets. Router calls and detour routes that leave more violations than
#   before are taken back where the layout tool can.
# - Setup, slew and load are repaired in up to eco_rounds rounds, on the extracted routes, and only
#   the nets that changed are routed again. Setup is judged as sign-off's functional mode times it,
#   with test_mode and scan_en held at 0: the paths from these pins are timed in shift mode, at 40 ns.
# - In the first round that finds setup met and no slew or load fault, area is recovered once:
#   cells with setup slack over the margin get smaller, and the rounds after it repair what
#   that breaks. The repair rounds before this stage left the standard cells at 44.6 % of the core
#   less the SRAMs on the layout of runs/r16, against the specification's 43.5 % within one point,
#   and downsizing took 0.4 points off in trial rcnc of runs/r17. The recovery takes all its moves
#   back while a functional path misses (trial eco1 of runs/r17), or while one has less slack than
#   its margin asks (margins of 0.25 and 0.15 ns with 0.18 ns at the worst end, trials eco2 and
#   rm0.15), hence its place after the repair and a margin of the repair's own SETUP_MARGIN. The
#   paths of test_mode and scan_en are timed in it at the functional period, so that it spends none
#   of shift mode's slack.
# - Setup counts as met from setup_guard up: the recovery leaves the worst ends close to 0 once they
#   are routed (0.04 ns in trial rm0.10), and sign-off read the worst end 0.037 ns below this
#   stage's own extraction (+0.023 against +0.06 ns, port 5's merge unit into its buffer, eco4 of
#   runs/r17), so the rounds after the recovery buy back a repair margin's worth.
set eco_rounds 5
set setup_guard 0.1
set test_pins [get_ports {test_mode scan_en}]

set ::route_count [flow_route_violations [file rootname $::env(FLOW_INPUT_DB)]_drc.rpt]
puts "routed database: $::route_count violations"
set route_open [expr {$::route_count > $::env(ROUTE_OPEN_LIMIT)}]
route_detours
if {$route_open} {
  puts "route left open, no ECO rounds"
  set eco_rounds 0

  # A hold miss fails sign-off whether or not the route is closed, so the ends under the margin are
  # padded even on an open route, after the detours, whose clock trunk nets set the arrivals that it
  # pads against. Draw 6 of runs/r19 missed by 34 ps at tt on one scan path into port 2's buffer,
  # behind the detour of clock_level_4_west.
  time_extracted $::env(FLOW_OUTPUT)
  repair_in_place {flow_repair_hold_missed $::env(HOLD_MARGIN)}
  route_calls
}

set recovered 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  estimate_parasitics -global_routing
  time_extracted $::env(FLOW_OUTPUT)
  set_case_analysis 0 $test_pins
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_worst_slack -max
  puts "ECO round $round: setup [expr {$setup < $setup_guard ? {missed} : {met}}], $faults slew and load faults"
  if {$setup >= $setup_guard && $faults == 0} {
    unset_case_analysis $test_pins
    if {$recovered} {
      break
    }
    puts [format "standard cells before the recovery: %.0f um2" [cell_area]]
    repair_in_place {repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)}
    puts [format "standard cells after the recovery: %.0f um2" [cell_area]]
    set recovered 1
    route_calls
    route_detours
    continue
  }
  repair_in_place {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  }
  unset_case_analysis $test_pins
  repair_in_place {flow_repair_hold_missed $::env(HOLD_MARGIN)}
  route_calls
  route_detours
}
if {!$route_open && [check_antennas] > 0} {
  repair_antennas -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
  route_calls
  route_detours
}
check_antennas

estimate_parasitics -global_routing
time_extracted $::env(FLOW_OUTPUT)
puts [format "standard cells: %.0f um2" [cell_area]]
report_worst_slack -max
report_worst_slack -min
report_tns
set_case_analysis 0 $test_pins
puts "functional mode, test pins at 0:"
report_worst_slack -max
report_tns
puts "slew and load faults: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load"

save_stage
