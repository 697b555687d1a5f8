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

# The router cures antennas with metal bridges alone, because the repeaters that it would add are
# never sized (one drove a slew of 4.5 ns).
proc flow_detailed_route {args} {
  detailed_route {*}$args -spread_off_track -bridge_antennas
}

proc flow_trial_begin {} {
  begin_trial
  return 1
}

proc flow_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

proc flow_global_placement {args} {
  global_placement {*}$args -random_seed $::env(PLACE_SEED)
}
