source flow/load.tcl

# Estimates from the extraction rules, since the wire values alone put the routed tree 0.16 ns later
# than its aim and the branches that the balance pass delayed up to 0.4 ns later (runs/r12).
flow_estimate_rules $::env(EXTRACTION_RULES_MAX)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A net never takes the name of a cell: the timer's SPEF reader then reads the net's nodes as pins of
# the cell and drops the net's parasitics.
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

# Each gate stands amid its registers, since the placer left some of them 350 um away (runs/r13),
# with that wire on the gate's output.
foreach inst [$block getInsts] {
  set gated [expr {[$inst getMaster] eq $gate_master ? [[$inst findITerm GCLK] getNet] : "NULL"}]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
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
# highest level, one for each level and side. Each feed drives a wire up or down the gap to its
# level and along the channel to segment buffers and to the level's clock gates on that side. A
# segment buffer drives leaf buffers, and a leaf buffer a cluster of registers and SRAM clock pins;
# a gate drives a buffer beside it, which drives the gate's leaf buffers. Every sink is then four
# stages from the pin, or five behind a gate, with no tree builder between (which, given the whole
# channel, built three levels below each rib and spread their latency over a nanosecond). Levels
# lie nearly evenly about the hub, so the halves match.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set small_leaf_master [[ord::get_db] findMaster $::env(CLOCK_SMALL_LEAF_BUFFER)]

# A cluster of few registers takes a smaller leaf buffer, since clkbuf_16 over a handful of pins spent
# area that revision B does not have (runs/r14).
proc leaf_master_for {iterms} {
  if {[llength $iterms] <= $::env(CLOCK_SMALL_LEAF_SIZE)} {
    return $::small_leaf_master
  }
  return $::leaf_master
}

# Sinks in clusters of at most CLOCK_CLUSTER_SIZE within strips CLOCK_CLUSTER_DIAMETER wide, as
# {iterms x y} with the cluster's middle.
proc leaf_clusters {iterms} {
  set size $::env(CLOCK_CLUSTER_SIZE)
  set width $::env(CLOCK_CLUSTER_DIAMETER)
  set strips [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    dict lappend strips [expr {int([microns $x] / $width)}] [list $iterm [microns $x] [microns $y]]
  }
  set clusters {}
  dict for {strip members} $strips {
    set members [lsort -real -index 2 $members]
    set count [expr {([llength $members] + $size - 1) / $size}]
    for {set index 0} {$index < $count} {incr index} {
      set part [lrange $members [expr {$index * [llength $members] / $count}] \
        [expr {($index + 1) * [llength $members] / $count - 1}]]

      # A part that runs far along the strip is cut again, since such leaf nets carried 0.145 pF and
      # 152 ps of clock slew at tt on revision B (runs/r13).
      set span [expr {[lindex $part end 2] - [lindex $part 0 2]}]
      set pieces [expr {int(ceil($span / $::env(CLOCK_CLUSTER_HEIGHT)))}]
      if {$pieces < 1} {
        set pieces 1
      }
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set low [expr {[lindex $part 0 2] + $piece * $span / $pieces}]
        set high [expr {$piece == $pieces - 1 ? Inf : $low + $span / $pieces}]
        set cut [lmap member $part {expr {[lindex $member 2] >= $low && [lindex $member 2] < $high ? $member : [continue]}}]
        if {![llength $cut]} {
          continue
        }
        set cx 0.0
        set cy 0.0
        foreach member $cut {
          set cx [expr {$cx + [lindex $member 1] / [llength $cut]}]
          set cy [expr {$cy + [lindex $member 2] / [llength $cut]}]
        }
        lappend clusters [list [lmap member $cut {lindex $member 0}] $cx $cy]
      }
    }
  }
  return $clusters
}
set root_pin [lindex [$clock_net getBTerms] 0]
lassign [$root_pin getFirstPinLocation] found pin_x pin_y
set hub_y [expr {([lindex $levels 0] + [lindex $levels end]) / 2.0}]

set feed_net [odb::dbNet_create $block clock_trunk_feed]
set root_buffer [add_buffer $block $trunk_master clock_trunk_root [microns $pin_x] [expr {[microns $pin_y] + 20}] \
  $clock_net $feed_net]

set trunk_insts [list $root_buffer]

# The levels within CLOCK_DIRECT_REACH of the pin take their feed from the root, at the level, rather
# than from the hub and back.
set pin_y_um [microns $pin_y]
set tree_nets {}
for {set level 0} {$level < [llength $levels]} {incr level} {
  set level_y [lindex $levels $level]
  set direction [expr {$level_y < $hub_y ? -1 : 1}]
  set feed_y [expr {$hub_y + 10 * $direction * ($level + 1)}]
  if {abs($level_y - $pin_y_um) < $::env(CLOCK_DIRECT_REACH)} {
    set feed_y $level_y
  }
  set gates {}
  if {[dict exists $level_gates $level]} {
    set gates [dict get $level_gates $level]
  }
  foreach side {west east} {
    set side_gates {}
    foreach iterm $gates {
      lassign [$iterm getAvgXY] found x y
      if {($side eq "west") == ([microns $x] < $gap_x)} {
        lappend side_gates $iterm
      }
    }
    set side_sinks {}
    if {[dict exists $sinks [list $level $side]]} {
      set side_sinks [dict get $sinks [list $level $side]]
    }
    if {![llength $side_sinks] && ![llength $side_gates]} {
      continue
    }
    # one feed for each level and side, which takes the clock from the hub to the level and along
    # the channel to its segment buffers and clock gates
    set level_net [odb::dbNet_create $block clock_level_${level}_$side]
    set feed_x [expr {$side eq "west" ? $gap_x - 5 : $gap_x + 5}]
    lappend trunk_insts [add_buffer $block $trunk_master clock_feed_${level}_$side $feed_x $feed_y $feed_net $level_net]

    # A feed takes up to CLOCK_FEED_GATES gates, those nearest the gap, and further groups of gates
    # along the channel take feeds of their own from the same wire, since the 33 octet-count gates of
    # revision B's C3 loaded one feed with 0.55 pF and a slew of 0.82 ns at ss (runs/r14).
    set ordered [lsort -real -index 1 [lmap iterm $side_gates {
      list $iterm [expr {abs([microns [lindex [$iterm getAvgXY] 1]] - $gap_x)}]
    }]]
    set group_count [expr {max(1, ([llength $ordered] + $::env(CLOCK_FEED_GATES) - 1) / $::env(CLOCK_FEED_GATES))}]
    for {set group 0} {$group < $group_count} {incr group} {
      set part [lrange $ordered [expr {$group * [llength $ordered] / $group_count}] \
        [expr {($group + 1) * [llength $ordered] / $group_count - 1}]]
      set gate_net $level_net
      if {$group > 0} {
        set gate_net [odb::dbNet_create $block clock_level_${level}_${side}_$group]
        lappend trunk_insts [add_buffer $block $trunk_master clock_feed_${level}_${side}_$group $feed_x \
          [expr {$feed_y + 3 * $direction * $group}] $feed_net $gate_net]
      }
      foreach member $part {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $gate_net
      }
    }
    puts [format "level %d %s: %5d sinks, %d clock gates on %d feeds" $level $side [llength $side_sinks] \
      [llength $side_gates] $group_count]

    # segment buffers along the channel, each driving up to CLOCK_SEGMENT_LEAVES leaf buffers
    set leaves [lsort -real -index 1 [leaf_clusters $side_sinks]]
    set segment_count [expr {([llength $leaves] + $::env(CLOCK_SEGMENT_LEAVES) - 1) / $::env(CLOCK_SEGMENT_LEAVES)}]
    for {set segment 0} {$segment < $segment_count} {incr segment} {
      set members [lrange $leaves [expr {$segment * [llength $leaves] / $segment_count}] \
        [expr {($segment + 1) * [llength $leaves] / $segment_count - 1}]]
      set sx 0.0
      foreach leaf $members {
        set sx [expr {$sx + [lindex $leaf 1] / [llength $members]}]
      }
      set segment_net [odb::dbNet_create $block clock_span_${level}_${side}_$segment]
      lappend trunk_insts [add_buffer $block $trunk_master clock_segment_${level}_${side}_$segment $sx $level_y \
        $level_net $segment_net]
      set index 0
      foreach leaf $members {
        lassign $leaf iterms lx ly
        set leaf_net [odb::dbNet_create $block clock_cluster_${level}_${side}_${segment}_$index]
        lappend trunk_insts [add_buffer $block [leaf_master_for $iterms] clock_leaf_${level}_${side}_${segment}_$index $lx $ly \
          $segment_net $leaf_net]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        incr index
      }
    }
  }
}
# clk_reg
# Each clock gate of clk_reg is copied for every group of its registers, and each group of gates and
# registers gets a branch buffer, which a hub buffer drives from the root buffer at the pin. The
# registers of one gate stood 1,100 um apart, at both ends of the table row, and one gate and one
# hub over both ends read slews of 0.6 and 0.8 ns and 3.625 ns of insertion delay at ss (runs/r13).
# A gate copy drives up to CLOCK_GATE_DIRECT_LOADS registers alone, and takes the stage that a leaf
# buffer takes for the registers without a gate. Copies over more registers drive a leaf buffer, since
# sdlclkp_4 over eight registers and 120 um gave 159 ps of clock pin slew at tt (runs/r14).
proc load_groups {iterms reach} {
  set members {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm [microns $x] [microns $y]]
  }
  set groups {}
  foreach member [lsort -real -index 1 $members] {
    lassign $member iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) <= $reach && abs($y - $first_y) <= $reach} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $member]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $member]]
    }
  }
  return [lmap group $groups {
    set part [lindex $group 1]
    set cx 0.0
    set cy 0.0
    foreach member $part {
      set cx [expr {$cx + [lindex $member 1] / [llength $part]}]
      set cy [expr {$cy + [lindex $member 2] / [llength $part]}]
    }
    list [lmap member $part {lindex $member 0}] $cx $cy
  }]
}

set small_net [$block findNet $::env(CLOCK_TREE_SMALL)]
set small_sinks {}
set small_gates {}
foreach iterm [$small_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    lappend small_gates [$iterm getInst]
  } else {
    lappend small_sinks $iterm
  }
}

# gate copies
set small_loads {}
set small_direct {}
foreach gate $small_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set registers [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set copy 0
  foreach group [load_groups $registers $::env(CLOCK_GROUP_REACH)] {
    lassign $group iterms gx gy
    set instance $gate
    if {$copy > 0} {
      set instance [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$instance findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block clock_copy_[$gated getName]_$copy]
      [$instance findITerm GCLK] connect $copy_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $instance setLocation [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]
    $instance setPlacementStatus PLACED
    lappend small_loads [$instance findITerm CLK]
    if {[llength $iterms] <= $::env(CLOCK_GATE_DIRECT_LOADS)} {
      lappend small_direct $instance
    }
    incr copy
  }
  puts [format "clk_reg gate %s: %d registers, %d copies" [$gate getName] [llength $registers] $copy]
}

# leaf buffers of the registers without a gate
set index 0
foreach leaf [leaf_clusters $small_sinks] {
  lassign $leaf iterms lx ly
  set leaf_net [odb::dbNet_create $block clock_cluster_small_$index]
  set leaf [add_buffer $block [leaf_master_for $iterms] clock_leaf_small_$index $lx $ly $small_net $leaf_net]
  lappend trunk_insts $leaf
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend small_loads [$leaf findITerm A]
  incr index
}

# root, hub and branches
lassign [[lindex [$small_net getBTerms] 0] getFirstPinLocation] found small_x small_y
set small_feed [odb::dbNet_create $block clock_small_feed]
set small_span [odb::dbNet_create $block clock_small_span]
set branches [load_groups $small_loads $::env(CLOCK_GROUP_REACH)]
set hub_x [tcl::mathfunc::double [lindex [lsort -real [lmap branch $branches {lindex $branch 1}]] [expr {[llength $branches] / 2}]]]
set hub_y [tcl::mathfunc::double [lindex [lsort -real [lmap branch $branches {lindex $branch 2}]] [expr {[llength $branches] / 2}]]]
lappend trunk_insts [add_buffer $block $trunk_master clock_small_root [microns $small_x] [expr {[microns $small_y] + 20}] \
  $small_net $small_feed]
lappend trunk_insts [add_buffer $block $trunk_master clock_small_hub $hub_x $hub_y $small_feed $small_span]
set index 0
foreach branch $branches {
  lassign $branch iterms bx by
  set branch_net [odb::dbNet_create $block clock_small_branch_$index]
  lappend trunk_insts [add_buffer $block $trunk_master clock_small_buffer_$index $bx $by $small_span $branch_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch_net
  }
  incr index
}
puts [format "clk_reg: %d sinks without a gate, %d gates, %d gate copies and leaves in %d branches" \
  [llength $small_sinks] [llength $small_gates] [llength $small_loads] [llength $branches]]
global_connect

# The long trunk wires keep to the upper layers, where the router put them anyway, so that the
# estimates price them as routed: priced on all layers, the northern channels read up to 0.34 ns
# later than routed (runs/r13).
flow_net_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::env(CLOCK_TRUNK_NETS)]

# cells of the trunk are legalized where they stand
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# leaf trees
# Each clock gate drives, through a buffer beside it, leaf buffers over clusters of its registers,
# as the segments do.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || $inst in $small_direct} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  set leaves [leaf_clusters $loads]

  # the gate alone drove its leaves with a slew of 0.67 ns at ss, but a single leaf is no heavier than
  # a register cluster
  set drive_net $gated
  if {[llength $leaves] > 1} {
    lassign [$inst getLocation] gx gy
    set drive_net [odb::dbNet_create $block clock_gated_[$gated getName]]
    lappend trunk_insts [add_buffer $block $trunk_master clock_drive_[$gated getName] [microns $gx] [microns $gy] \
      $gated $drive_net]
  }
  foreach leaf $leaves {
    lassign $leaf iterms lx ly
    set leaf_net [odb::dbNet_create $block clock_cluster_[$gated getName]_$index]
    lappend trunk_insts [add_buffer $block [leaf_master_for $iterms] clock_leaf_[$gated getName]_$index $lx $ly $drive_net $leaf_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr index
  }
  puts [format "gate %s: %d loads, %d leaves" [$inst getName] [llength $loads] [llength $leaves]]
}
detailed_placement
set_propagated_clock [all_clocks]
repair_clock_nets

# Branch delay
# Channels that the tree reaches early are delayed as a whole at their feed, and then each segment
# buffer and clock gate along them, which needs far fewer delay buffers at the leaves than strings
# ahead of every leaf, whose delay the routed layout reads later than the estimate.
proc sinks_below {pin} {
  set found {}
  set stack [list $pin]
  while {[llength $stack]} {
    set driver [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell ref_name] in [list {*}$::env(CLOCK_TREE_BUFFERS) $::env(CLOCK_BALANCE_CELL) \
          $::env(CLOCK_BALANCE_LEAF_CELL) $::env(CLOCK_DELAY_CELL) $::env(CLOCK_GATE_CELL)]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend stack $output
        }
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

proc latest_at {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Branches are delayed at their input pin, a stage at a time, until the latest sink below each is
# within CLOCK_DELAY_MARGIN of the aim.
proc delay_branches {branches aim} {
  for {set round 1} {$round <= $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    set round_count 0
    dict for {input sinks} $branches {
      if {$aim - [latest_at $sinks] > $::env(CLOCK_DELAY_MARGIN)} {
        insert_buffer -load_pins [get_pins $input] -buffer_cell $::env(CLOCK_DELAY_CELL) \
          -buffer_name clock_delay -net_name clock_delayed
        incr round_count
      }
    }
    puts "delay round $round: $round_count buffers"
    if {$round_count == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# channels first, then the segment buffers and clock gates along each channel
estimate_parasitics -placement
set feeds [dict create]
foreach feed [get_cells clock_feed_*] {
  dict set feeds [get_full_name $feed]/A [sinks_below [get_pins [get_full_name $feed]/X]]
}
set aim [tcl::mathfunc::max {*}[lmap sinks [dict values $feeds] {latest_at $sinks}]]
puts [format "trunk delay aim %.3f ns" $aim]
delay_branches $feeds $aim

set branches [dict create]
foreach segment [get_cells clock_segment_*] {
  dict set branches [get_full_name $segment]/A [sinks_below [get_pins [get_full_name $segment]/X]]
}
foreach gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  set name [get_full_name $gate]
  if {[string match clock_level_* [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]]} {
    dict set branches $name/CLK [sinks_below [get_pins $name/GCLK]]
  }
}
delay_branches $branches $aim

# Balance
# Branches behind a gate take a stage more, and the channels lie at different distances from the
# hub, so a leaf net whose registers or SRAMs are clocked more than CLOCK_BALANCE_MARGIN ahead of the
# latest register of its clock, as built, gets a delay buffer ahead of those registers, a round at a
# time, and a clock gate on the same net keeps its place. The aim stays that of the tree as built, so
# that the rounds never chase their own delay.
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
    set name [get_full_name $cell]
    if {$master in $::env(CLOCK_TREE_BUFFERS) && (![string match clock_* $name] || [string match clock_leaf_* $name])} {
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

# A delay buffer that takes its loads past the aim is taken out again and not tried there again.
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set inserted 0
set refused [dict create]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set added {}
  foreach clock [all_clocks] {
    set aim [dict get $aims [get_name $clock]]
    set delayed {}
    dict for {key loads} [leaf_nets $clock] {
      set net [lindex $key 0]
      if {$net in $delayed || $aim - [latest_of $loads] <= $::env(CLOCK_BALANCE_MARGIN)} {
        continue
      }
      lassign [balance_point $net $loads] pins cell
      set tag [lsort [lmap pin $pins {get_full_name $pin}]]
      if {[dict exists $refused $tag]} {
        continue
      }
      set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clock_balance -net_name clock_balanced]
      lappend added [list [get_full_name $buffer] $tag $aim]

      # a buffer ahead of the leaf delays the leaf's SRAMs as well
      if {[llength $pins] == 1 && [get_name $pins] eq "A"} {
        lappend delayed $net
      }
    }
  }
  estimate_parasitics -placement
  set removed 0
  foreach item $added {
    lassign $item name tag aim
    if {[latest_at [sinks_below [get_pins $name/X]]] > $aim + $::env(CLOCK_BALANCE_OVERSHOOT)} {
      remove_delay $name
      dict set refused $tag 1
      incr removed
    }
  }
  puts "balance round $round: [llength $added] delay buffers, $removed taken out"
  incr inserted [expr {[llength $added] - $removed}]
  if {[llength $added] == $removed} {
    break
  }
  if {$removed} {
    estimate_parasitics -placement
  }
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
