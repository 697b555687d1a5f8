source flow/load.tcl

# shift constraints on the finished layout
# Sourced again once the tree is marked built, so that the view holds propagated clocks and the port
# budgets as numbers, as the functional view does.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(FLOW_OUTPUT).sdc
