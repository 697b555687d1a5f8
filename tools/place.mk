PLACE_TOOL ?= laypnr
PLACE_THREADS ?= $(or $(THREADS),4)
PLACE_RUN = $(PLACE_TOOL) -no_init -no_splash -threads $(PLACE_THREADS) -exit

# The layout tool gives upper layers closer tracks than the technology's once a die is overfull,
# which the detailed router cannot follow, so global routing is held to the real tracks.
export GLOBAL_ROUTE_TOOL_ARGS := -keep_to_tracks

# extraction-rule estimates and layer ranges for single nets, which flow/load.tcl calls
export FLOW_TOOL_HOOKS := tools/layout_hooks.tcl
