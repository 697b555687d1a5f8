source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Setup is repaired on wires extracted with the kit's largest resistance and capacitance, and hold
# on the smallest, as sign-off reads the slow and fast corners. The timer takes an extraction only
# through a SPEF file, and nets that the repair changes are estimated from their global routes.
proc time_extracted {rules file} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $file
  read_spef $file
}
estimate_parasitics -global_routing
time_extracted $::env(EXTRACTION_RULES_MAX) $::env(FLOW_OUTPUT)_max.spef
report_worst_slack -max
report_tns

# Slew, load and slack are repaired on the extracted wires. Cells that keep their size are locked
# while the new and resized ones are legalized, and the routes of the nets that changed are made
# again.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells
time_extracted $::env(EXTRACTION_RULES_MIN) $::env(FLOW_OUTPUT)_min.spef
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# rerouted nets can break the antenna rules again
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

time_extracted $::env(EXTRACTION_RULES_MAX) $::env(FLOW_OUTPUT)_max.spef
report_worst_slack -max
report_tns
time_extracted $::env(EXTRACTION_RULES_MIN) $::env(FLOW_OUTPUT)_min.spef
report_worst_slack -min

save_stage
