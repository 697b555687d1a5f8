# settings from flow/settings.mk, in make syntax, into the environment
set settings [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^([A-Z][A-Z0-9_]*)\s*\??=(.*)$} $line -> name value]} {
    set value [string trim $value]
    while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value -> reference]} {
      set value [string map [list "\$($reference)" $::env($reference)] $value]
    }
    set ::env($name) [string map {$$ $} $value]
  }
}
close $settings

# Estimates from the extraction rules and layer ranges for single nets are steps that not every
# layout tool offers; tools/ supplies them where the tool has them, and they do nothing elsewhere.
proc flow_estimate_rules {rules} {}
proc flow_net_layers {layers nets} {}
# hold repair that pads only the ends under the margin, where the tool can leave the others as they are
proc flow_repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin
}
# global placement, where the tool can also draw the placement anew from PLACE_SEED
proc flow_global_placement {args} {
  global_placement {*}$args
}
# detailed routing, where the tool can also lay wires between the tracks and cure antennas with
# metal bridges alone
proc flow_detailed_route {args} {
  detailed_route {*}$args
}
# A trial that can be taken back, wires and all, where the layout tool offers one. flow_trial_begin
# returns 1 when it has opened one, and flow_trial_end keeps it (1) or takes it back (0).
proc flow_trial_begin {} {
  return 0
}
proc flow_trial_end {keep} {}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}

if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(FLOW_SC_LEF)
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# slow and fast corners, with the SRAMs' typical view in both
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILE)
read_liberty -corner fast $::env(FAST_LIB_FILE)
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

if {![info exists ::env(FLOW_INPUT_DB)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design psfp
}

set timing_driven [expr {$::env(FLOW_SDC) ne ""}]
if {$timing_driven} {
  # test_mode and scan_en stay free in the layout, so that shift paths are repaired too
  set ::test_pins_free 1
  read_sdc $::env(FLOW_SDC)
  source $::env(SET_RC_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

# The nitride cut of conb_1 and of and2_0 leaves a notch under 0.27 um beside some cells (o21ai_0 in
# runs/r12), which breaks npc.2, so every legalization keeps these a site apart.
set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left $::env(NPC_PADDING) -right $::env(NPC_PADDING)

# port buffer SRAMs by master and instance path, keyed by port
proc port_buffers {block} {
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BUFFER_MACRO)
        && [regexp {^g_port\\?\[([0-7])\\?\]\.u_buffer\.} [$inst getName] -> port]} {
      dict set buffers $port $inst
    }
  }
  return $buffers
}

# Runs a repair with the cells that it leaves as they were locked, so that only the new and resized
# ones are legalized, and routes the nets that changed globally again.
proc repair_in_place {repairs} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  uplevel #0 $repairs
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
}

proc save_stage {} {
  write_db $::env(FLOW_OUTPUT).odb
  write_def $::env(FLOW_OUTPUT).def
}

# Detailed routing, then rounds of diodes and routing again where long wires break an antenna rule,
# which they do more often than the global route foretold. The router ends a call when its new
# starts stop gaining, and a further call goes on from the wires that it left, so it is called again
# while the count falls, up to ROUTE_CALLS.
proc route_call {} {
  flow_detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}

# The router's count of violations on the wires as they stand, kept here because a call that is
# taken back leaves the router's own figure at that call's end.
set ::route_count -1

# Calls of the router while its count falls, up to ROUTE_CALLS. A call after the first that ends
# with no fewer violations than it began with is taken back where the tool can: on the layout of
# runs/r19 such calls ended up to 1,046 violations above their start (1,525 to 2,571 in trial h2).
proc route_calls {} {
  route_call
  set ::route_count [detailed_route_num_drvs]
  for {set call 2} {$call <= $::env(ROUTE_CALLS) && $::route_count > 0} {incr call} {
    set before $::route_count
    set trial [flow_trial_begin]
    route_call
    set after [detailed_route_num_drvs]
    puts "route call $call: $before violations before, $after after"
    if {$after >= $before} {
      if {$trial} {
        flow_trial_end 0
        puts "route call $call taken back: $before violations"
      } else {
        set ::route_count $after
      }
      break
    }
    if {$trial} {
      flow_trial_end 1
    }
    set ::route_count $after
  }
}

# Rounds of diodes where wires break an antenna rule, each routed again, while the route is under
# ROUTE_OPEN_LIMIT: on a route far from closing each further pass of the router takes its whole time
# limit and closes nothing.
proc antenna_rounds {label} {
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {$::route_count > $::env(ROUTE_OPEN_LIMIT)} {
      puts "route left open with $::route_count violations, no antenna rounds"
      break
    }
    set violations [check_antennas]
    puts "antenna round $round$label: $violations nets"
    if {$violations == 0} {
      break
    }
    repair_antennas -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
    route_calls
  }
}

proc route_in_detail {} {
  route_calls
  antenna_rounds ""
}
