source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc add_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# floorplan lines by query
# Levels are the middles of the channels, from the south channel up to C0, and the gap between the
# SRAM columns carries the trunk.
set core [$block getCoreArea]
set buffers [port_buffers $block]
set west_x1 [microns [[[dict get $buffers 0] getBBox] xMax]]
set east_x0 [microns [[[dict get $buffers 1] getBBox] xMin]]
set gap_x [expr {($west_x1 + $east_x0) / 2.0}]

set edges [list [microns [$core yMin]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] xMin]] == $east_x0} {
    lappend edges [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]
  }
}
lappend edges [microns [$core yMax]]
set edges [lsort -real $edges]
set levels {}
foreach {bottom top} $edges {
  lappend levels [expr {($bottom + $top) / 2.0}]
}
puts "clock levels: [lmap y $levels {format %.1f $y}], gap at [format %.1f $gap_x]"

# Each clock gate drives a whole subtree, so it takes the strongest size.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
  }
}

# sinks of clk_core by the nearest level and side of the gap
set clock_net [$block findNet $::env(CLOCK_TREE_ROOT)]
set sinks [dict create]
set level_gates [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set best 0
  for {set level 1} {$level < [llength $levels]} {incr level} {
    if {abs($y - [lindex $levels $level]) < abs($y - [lindex $levels $best])} {
      set best $level
    }
  }
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    dict lappend level_gates $best $iterm
  } else {
    dict lappend sinks [list $best [expr {$x < $gap_x ? "west" : "east"}]] $iterm
  }
}

# trunk
# The root buffer at the pin drives a hub of feed buffers in the gap halfway between the lowest and
# highest level. Each feed buffer drives a single wire up or down the gap to its level, where a west
# and an east rib buffer take the clock along the channel, and the tree builder adds the leaf
# clusters below each rib. Levels lie nearly evenly about the hub, so the halves match. The gates of
# a level have a feed of their own from the hub, a stage above the ribs, because the gate and its
# own tree add about a stage.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set root_pin [lindex [$clock_net getBTerms] 0]
lassign [$root_pin getFirstPinLocation] found pin_x pin_y
set hub_y [expr {([lindex $levels 0] + [lindex $levels end]) / 2.0}]

set feed_net [odb::dbNet_create $block clock_trunk_feed]
set root_buffer [add_buffer $block $trunk_master clock_trunk_root [microns $pin_x] [expr {[microns $pin_y] + 20}] \
  $clock_net $feed_net]

set trunk_insts [list $root_buffer]
set tree_nets {}
for {set level 0} {$level < [llength $levels]} {incr level} {
  set level_y [lindex $levels $level]
  set direction [expr {$level_y < $hub_y ? -1 : 1}]
  set feed_y [expr {$hub_y + 10 * $direction * ($level + 1)}]
  set level_net [odb::dbNet_create $block clock_level_$level]
  lappend trunk_insts [add_buffer $block $trunk_master clock_feed_$level $gap_x $feed_y $feed_net $level_net]

  if {[dict exists $level_gates $level]} {
    set gate_net [odb::dbNet_create $block clock_gates_$level]
    lappend trunk_insts [add_buffer $block $trunk_master clock_gate_feed_$level $gap_x \
      [expr {$feed_y + 5 * $direction}] $feed_net $gate_net]
    foreach iterm [dict get $level_gates $level] {
      $iterm disconnect
      $iterm connect $gate_net
    }
    puts [format "level %d: %d clock gates" $level [llength [dict get $level_gates $level]]]
  }

  foreach side {west east} {
    if {![dict exists $sinks [list $level $side]]} {
      continue
    }
    set rib_net [odb::dbNet_create $block clock_channel_${level}_$side]
    set rib_x [expr {$side eq "west" ? $gap_x - 10 : $gap_x + 10}]
    lappend trunk_insts [add_buffer $block $trunk_master clock_rib_${level}_$side $rib_x $level_y $level_net $rib_net]
    foreach iterm [dict get $sinks [list $level $side]] {
      $iterm disconnect
      $iterm connect $rib_net
    }
    lappend tree_nets [$rib_net getName]
    puts [format "level %d %s: %5d sinks" $level $side [llength [dict get $sinks [list $level $side]]]]
  }
}
global_connect

# cells of the trunk are legalized where they stand
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# leaf trees
# The tree builder takes the ribs, each gated clock and clk_reg from its pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tree_nets $::env(CLOCK_TREE_SMALL)] \
  -buf_list $::env(CLOCK_TREE_BUFFERS) -max_slew $::env(CLOCK_TREE_MAX_SLEW) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
repair_clock_nets

# Balance
# The ribs and the gated clocks are built as separate trees, so a leaf net whose registers or SRAMs
# are clocked more than CLOCK_BALANCE_MARGIN ahead of the latest register of its clock, as built, gets a
# delay buffer ahead of those registers, a round at a time, and a clock gate on the same net keeps
# its place. The aim stays that of the tree as built, so that
# the rounds never chase their own delay.
proc leaf_nets {clock} {
  set nets [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend nets [list $net registers] [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }

  # SRAMs are balanced apart from the registers that share their leaf net
  if {[get_name $clock] eq $::env(CLOCK_TREE_ROOT)} {
    foreach pin [get_pins -hierarchical $::env(CLOCK_MACRO_PINS)] {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend nets [list $net macros] [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  return $nets
}

# The delay buffer goes ahead of the leaf buffer, so that the leaf buffer still drives the
# registers and their clock slew stays. A leaf net that a gate or the trunk drives, or that also
# clocks a gate, takes a stronger one ahead of its registers alone, so that the gate keeps its time.
proc balance_point {net loads} {
  set registers [get_pins [lmap load $loads {lindex $load 0}]]
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set others [expr {[llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]] - [llength $registers]}]
  if {[llength $driver] == 1 && $others == 0} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in $::env(CLOCK_TREE_BUFFERS) && ![string match clock_* [get_full_name $cell]]} {
      return [list [get_pins [get_full_name $cell]/A] $::env(CLOCK_BALANCE_CELL)]
    }
  }
  return [list $registers $::env(CLOCK_BALANCE_LEAF_CELL)]
}

proc latest_of {loads} {
  tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]
}

estimate_parasitics -placement
set aims [dict create]
foreach clock [all_clocks] {
  set latest 0.0
  dict for {key loads} [leaf_nets $clock] {
    set latest [tcl::mathfunc::max $latest [latest_of $loads]]
  }
  dict set aims [get_name $clock] $latest
  puts [format "balance %s to %.3f ns" [get_name $clock] $latest]
}

set inserted 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set round_count 0
  foreach clock [all_clocks] {
    set aim [dict get $aims [get_name $clock]]
    dict for {key loads} [leaf_nets $clock] {
      set net [lindex $key 0]
      if {$aim - [latest_of $loads] > $::env(CLOCK_BALANCE_MARGIN)} {
        lassign [balance_point $net $loads] pins cell
        insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clock_balance -net_name clock_balanced
        incr round_count
      }
    }
  }
  puts "balance round $round: $round_count delay buffers"
  incr inserted $round_count
  if {$round_count == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "balance: $inserted delay buffers"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Port budgets follow the tree once the constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage
