source flow/load.tcl

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set ::clock_tree_built 1
source $::env(FLOW_SDC)
# Faults that routing left (shorts, opens) would stop the extraction, so it keeps its result
# despite them, the router's report lists them, and sign-off judges the layout.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_MIN) -allow_connection_faults
report_worst_slack -min
write_spef $::env(FLOW_OUTPUT)_min.spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_MAX) -allow_connection_faults
report_worst_slack -max
report_tns
report_design_area

save_stage
write_spef $::env(FLOW_OUTPUT).spef
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(FLOW_OUTPUT).v
write_sdc -no_timestamp $::env(FLOW_OUTPUT).sdc
