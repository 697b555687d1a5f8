# Steps on a routed database, for the repair and ECO stages. The router's calls (route_calls) and
# its trials are in flow/load.tcl, which the detailed-route stage shares.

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
# The clock tree is balanced on estimated wires, so a clock trunk net that the routers take the
# long way round puts its leaves late. On the layout of runs/r19 the global route made after the
# global-route repairs took clock_level_4_west, whose ten pins lie 1,595 um apart (half the
# perimeter of their box), over 3,886 um, the router followed it with 3,746 um of wire, and the
# registers behind it clocked 0.74 ns after their neighbours on the east branch at tt: a hold miss
# of 0.041 ns on a scan path into port 2's buffer, and 0.7 ns of port skew. A trunk net with more
# than one and a half times its pin span of wire, plus 100 um, counts as a detour too, and gets that
# as its greatest length. The other trunk nets of that layout came to at most 1.76 times their
# span.
set ::clock_trunk_stretch 1.5
set ::clock_trunk_slack 100
set ::route_detour_excess 300
proc clock_trunk_net {name} {
  foreach pattern $::env(CLOCK_TRUNK_NETS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc detoured_nets {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[set wire [$net getWire]] eq "NULL"} {
      continue
    }
    # the trunk nets that the clock stage makes are signal nets to the database
    if {[clock_trunk_net [$net getName]]} {
      set span [pin_span $net]
      set length [expr {double([$wire getLength]) / $dbu}]
      set most [expr {round($::clock_trunk_stretch * $span + $::clock_trunk_slack)}]
      if {$length > $most} {
        lappend detours [list $net $span $length $most]
      }
    } elseif {[$net getSigType] eq "SIGNAL"} {
      set span [pin_span $net]
      set length [expr {double([$wire getLength]) / $dbu}]
      if {$length > 3 * $span && $length - $span > $::route_detour_excess} {
        lappend detours [list $net $span $length [expr {round(2 * $span + 100)}]]
      }
    }
  }
  return $detours
}
# The detours get new global routes, because the router keeps to a net's global route, and are
# routed again. Where only signal nets are among them, that is a trial, which is taken back where
# the tool can if the router then ends with more violations than before: on the layout of runs/r19
# six detours routed again took the router from 159 violations to 646. A clock trunk detour is
# always routed again, since it costs hold and skew at every corner.
proc route_detours {} {
  set detours [detoured_nets]
  puts "detours: [llength $detours] nets"
  if {[llength $detours] == 0} {
    return
  }
  set clock_detours 0
  foreach detour $detours {
    if {[clock_trunk_net [[lindex $detour 0] getName]]} {
      incr clock_detours
    }
  }
  set before $::route_count
  set trial [expr {$clock_detours == 0 ? [flow_trial_begin] : 0}]
  global_route -start_incremental
  foreach detour $detours {
    lassign $detour net span length most
    puts [format "detour: %s, pins %.1f um apart, %.1f um of wire" [$net getName] $span $length]
    flow_net_max_length $most [get_nets [$net getName]]
    odb::dbWire_destroy [$net getWire]
    # a pin taken off and put back, so that the global route of the net is made again too; the
    # pins of cells that may not be touched (the scan enable's buffers) stay
    if {![$net isDoNotTouch]} {
      foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
          $iterm disconnect
          $iterm connect $net
          break
        }
      }
    }
  }
  global_route -end_incremental
  route_calls
  if {$trial && $before >= 0 && $::route_count > $before} {
    flow_trial_end 0
    set ::route_count $before
    puts "detours taken back: $before violations"
    return
  }
  if {$trial} {
    flow_trial_end 1
  }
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
