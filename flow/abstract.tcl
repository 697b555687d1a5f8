# One corner a session: with both loaded, the fast model took the slow corner's delays.
read_db $::env(FLOW_INPUT_DB)
read_liberty $::env(VIEW_LIB_FILE)
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}

# The views carry the tree's delays, and no driving cell at the ports, whose delay the integrator's
# own drivers replace.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name psfp_$::env(VIEW_CORNER) $::env(FLOW_OUTPUT)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
}
