# layout tool steps that the flow calls by its own names

proc flow_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

proc flow_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc flow_repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc flow_detailed_route {args} {
  detailed_route {*}$args -spread_off_track
}

proc flow_global_placement {args} {
  global_placement {*}$args -random_seed $::env(PLACE_SEED)
}
