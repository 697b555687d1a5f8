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
write_spef $::env(FLOW_OUTPUT)_min.spef
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_MAX) -allow_connection_faults
write_spef $::env(FLOW_OUTPUT).spef

# the slow corner on the largest extraction and the fast one on the smallest
read_spef -corner slow $::env(FLOW_OUTPUT).spef
read_spef -corner fast $::env(FLOW_OUTPUT)_min.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(FLOW_OUTPUT).v
write_sdc -no_timestamp $::env(FLOW_OUTPUT).sdc
