source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *BTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set iterm $gate_clock
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set iterm [signal_inputs $inst]
    } else {
      return ""
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order from the south edge up the west half of the group and back down its east half, so that
# both ends of a chain lie near its pins.
proc chain_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  concat $up $down
}

# scan flops by clock domain
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq $::env(SCAN_CORE_CLOCK)} {
    lappend core_flops [list $inst $x $y]
  } elseif {$clock eq $::env(SCAN_REG_CLOCK)} {
    lappend reg_flops [list $inst $x $y]
  } else {
    error "[$inst getName] is clocked from '$clock', not a clock port"
  }
}

# chains 0 to 6 take the clk_core flops in stripes of equal count from west to east
set chains {}
set core_count [llength $core_flops]
set by_x [lsort -integer -index 1 $core_flops]
set first 0
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
  set last [expr {($chain + 1) * $core_count / $::env(SCAN_CORE_CHAINS)}]
  lappend chains [chain_order [lrange $by_x $first [expr {$last - 1}]]]
  set first $last
}
lappend chains [chain_order $reg_flops]

# A chain that ends on a synchronizer's first stage puts a crossing on scan_out, and one that ends
# on a flop without reset leaves scan_out unknown after reset in functional mode. The last flop
# with a reset that is no first stage is moved to the end.
set first_stage $::env(SCAN_SYNC_FIRST_STAGE)
proc may_end_chain {inst first_stage} {
  if {[regexp $first_stage [string map {\\ {}} [$inst getName]]]} {
    return 0
  }
  expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}
set ordered {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  set index $end
  while {$index >= 0 && ![may_end_chain [lindex $flops $index 0] $first_stage]} {
    incr index -1
  }
  if {$index < 0} {
    error "a chain holds no flop with a reset outside the synchronizers"
  }
  if {$index != $end} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  lappend ordered $flops
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  expr {[llength [signal_inputs $inst]] == 0}
}

# The RTL drives scan_out from a constant through port buffers, so the chain takes the place of
# the constant at the buffer nearest to it.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    $bterm connect $net
    return
  }
  set sink ""
  while {1} {
    set driver [net_driver $port_net]
    if {$driver eq "" || [is_tie [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {![string match *buf* [[$inst getMaster] getName]]} {
      error "$name is driven by [$inst getName], not by a constant"
    }
    set sink [signal_inputs $inst]
    set port_net [$sink getNet]
  }
  if {$sink eq ""} {
    $bterm disconnect
    $bterm connect $net
  } else {
    $sink disconnect
    $sink connect $net
  }
  drop_unloaded $block $port_net
}

# drop a tie cell or buffer that drives nothing now, and what fed it
proc drop_unloaded {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] > 1 || ([llength $inputs] == 1 && ![string match *buf* [[$inst getMaster] getName]])} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain 0
foreach flops $ordered {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $q connect $net
    }
  }
  drive_port $block "scan_out\[$chain\]" $net
  puts [format "scan chain %d: %5d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  incr chain
}

# Trees for scan_en and the resets, one buffer for each TREE_FANOUT loads in serpentine order,
# fenced loads apart. Without them the resets reached every flop through a chain of repair buffers
# across the die (14.3 ns from rst_core_n in shift mode, where test_mode takes the pin straight
# to the flops).
proc clusters {loads fanout} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x0 + 1) * ([tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
  set band [expr {max(1, int(sqrt($area * $fanout / [llength $loads])))}]
  set keyed {}
  foreach load $loads {
    set row [expr {([lindex $load 2] - $y0) / $band}]
    set x [expr {$row % 2 ? -[lindex $load 1] : [lindex $load 1]}]
    lappend keyed [list $row $x $load]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [expr {([llength $keyed] + $fanout - 1) / $fanout}]
  set found {}
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $keyed [expr {$index * [llength $keyed] / $count}] \
      [expr {($index + 1) * [llength $keyed] / $count - 1}]]
    lappend found [lmap member $members {lindex $member 2}]
  }
  return $found
}

proc build_tree {block root prefix master fanout} {
  set buffers {}
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat $iterm [center [$iterm getInst]]]
    }
  }
  set level 1
  while {[llength $loads] > $fanout} {
    set parts [dict create]
    foreach load $loads {
      dict lappend parts [[[lindex $load 0] getInst] getGroup] $load
    }
    set next {}
    dict for {fence part} $parts {
      foreach members [clusters $part $fanout] {
        set index [llength $next]
        set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
        [$buffer findITerm X] connect $net
        if {$fence ne "NULL"} {
          $fence addInst $buffer
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
          lassign $member iterm x y
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend next [list [$buffer findITerm A] $x $y]
      }
    }
    puts "$prefix level $level: [llength $next] buffers for [llength $loads] loads"
    set loads $next
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $root
  }

  # repair may move the tree's buffers but neither resize nor remove them
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}

# Every SCE pin joins scan_en here, because flops were swapped without it and synthesis ties off
# the test enable of the clock gates that it infers.
set scan_enable [port_net $block scan_en]
set loose_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq $scan_enable} {
    continue
  }
  if {[$enable getNet] ne "NULL"} {
    lappend loose_nets [[$enable getNet] getName]
    $enable disconnect
  }
  $enable connect $scan_enable
}
# by name, since dropping one tie cell can take another loose net with it
foreach name [lsort -unique $loose_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_unloaded $block $net
  }
}
set buffer_master [$db findMaster $::env(TREE_BUFFER)]
# The trees are built TREE_LOAD_RESERVE loads short of TREE_FANOUT, because antenna repair later
# adds diodes to their nets (a scan-enable net of 23 flops took 2 in runs/r11).
set tree_fanout [expr {$::env(TREE_FANOUT) - $::env(TREE_LOAD_RESERVE)}]
build_tree $block $scan_enable scan_en $buffer_master $tree_fanout

# Resets: each flop's reset or set pin is traced back through the buffers that synthesis put in to
# the net of its synchronizer, those buffers go, and the net gets one tree.
proc plain_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {__(clk)?buf_[0-9]+$} $name] && [llength [signal_inputs $inst]] == 1}
}
set reset_roots [dict create]
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    while {$driver ne "" && ![string match *BTerm* $driver] && [plain_buffer [$driver getInst]]} {
      set net [[signal_inputs [$driver getInst]] getNet]
      set driver [net_driver $net]
    }
    dict lappend reset_roots [$net getName] $iterm
  }
}
set index 0
dict for {name loads} $reset_roots {
  if {[llength $loads] <= $tree_fanout} {
    continue
  }
  set root [$block findNet $name]
  set old_nets {}
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach old [lsort -unique $old_nets] {
    set net [$block findNet $old]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      drop_unloaded $block $net
    }
  }
  puts "reset net $name: [llength $loads] pins"
  build_tree $block $root reset_$index $buffer_master $tree_fanout
  incr index
}

save_stage
