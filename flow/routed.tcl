# Steps on a routed database, for the repair and ECO stages. The loop of router calls in
# route_in_detail (flow/load.tcl) is the same as route_calls here; load.tcl is an input of every
# stage, so it keeps its copy until the stages before routing change anyway.

# Layout tool steps that only these stages call, by the flow's own names; tools/ supplies them where
# the tool has them.
# Routing violations in a report of the router.
proc route_report_violations {report} {
  if {![file exists $report]} {
    error "$report is missing"
  }
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $violations
}
# Routing violations of the database as it was read, from the report that the stage before wrote.
proc flow_route_violations {report} {
  return [route_report_violations $report]
}
# a greatest length for the wire of some nets, where the router keeps to one
proc flow_net_max_length {length nets} {}
# extraction with a kit's rules file, where the tool can also keep a result with opens or shorts
proc flow_extract {rules} {
  extract_parasitics -ext_model_file $rules
}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  set route_hooks [file join [file dirname $::env(FLOW_TOOL_HOOKS)] route_hooks.tcl]
  if {[file exists $route_hooks]} {
    source $route_hooks
  }
}

# Each corner is timed on its own extraction, the slow one on the kit's largest rules and the fast
# one on the smallest, as sign-off reads them. The timer takes an extraction only through a SPEF
# file, and nets that a repair changes are estimated from their global routes.
proc time_extracted {output} {
  flow_extract $::env(EXTRACTION_RULES_MAX)
  write_spef ${output}_max.spef
  flow_extract $::env(EXTRACTION_RULES_MIN)
  write_spef ${output}_min.spef
  read_spef -corner slow ${output}_max.spef
  read_spef -corner fast ${output}_min.spef
}

# calls of the router while its count falls, up to ROUTE_CALLS
proc route_calls {} {
  route_call
  for {set call 2} {$call <= $::env(ROUTE_CALLS) && [detailed_route_num_drvs] > 0} {incr call} {
    set before [detailed_route_num_drvs]
    route_call
    puts "route call $call: $before violations before, [detailed_route_num_drvs] after"
    if {[detailed_route_num_drvs] >= $before} {
      break
    }
  }
}

# Half the perimeter of the box round a net's pins, in microns.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Where the router cannot lay a net within its guides, it takes the net round the edge of the die.
# On the layout of runs/r16 that gave nine nets of 2.4 to 2.7 mm between pins 59 to 278 um apart,
# and seven of them broke the slew limit at their far ends; the repair cannot mend such a net,
# because it plans buffers along the pins' shortest tree, not along the wire. Their wires are taken
# away and they are routed again first, with a greatest length. Signal nets with over three times
# their pin span of wire, and over 300 um more, count as detours.
set ::route_detour_excess 300
proc detoured_nets {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set span [pin_span $net]
    set length [expr {double([$wire getLength]) / $dbu}]
    if {$length > 3 * $span && $length - $span > $::route_detour_excess} {
      lappend detours [list $net $span $length]
    }
  }
  return $detours
}
proc route_detours {} {
  set detours [detoured_nets]
  puts "detours: [llength $detours] nets"
  if {[llength $detours] == 0} {
    return
  }
  foreach detour $detours {
    lassign $detour net span length
    puts [format "detour: %s, pins %.1f um apart, %.1f um of wire" [$net getName] $span $length]
    flow_net_max_length [expr {round(2 * $span + 100)}] [get_nets [$net getName]]
    odb::dbWire_destroy [$net getWire]
  }
  route_calls
  foreach detour $detours {
    set net [lindex $detour 0]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : double([$wire getLength]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    puts [format "routed again: %s, %.1f um of wire" [$net getName] $length]
  }
}

# Area of the standard cells without taps, fill and decap, as the specification counts it.
proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}
