source flow/load.tcl

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set ::clock_tree_built 1
source $::env(FLOW_SDC)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

save_stage
write_spef $::env(FLOW_OUTPUT).spef
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(FLOW_OUTPUT).v
write_sdc -no_timestamp $::env(FLOW_OUTPUT).sdc
