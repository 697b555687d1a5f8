source flow/load.tcl

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
make_tracks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# macros by master and instance path
set buffers [port_buffers $block]
set buffer_names [lmap inst [dict values $buffers] {$inst getName}]
set filter_table ""
set meter_table ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  set name [$inst getName]
  if {$name in $buffer_names} {
    continue
  } elseif {$master_name eq $::env(FILTER_TABLE_MACRO) && [string match u_lookup.* $name]} {
    set filter_table $inst
  } elseif {$master_name eq $::env(METER_TABLE_MACRO) && [string match u_engine.* $name]} {
    set meter_table $inst
  } else {
    error "macro $name ($master_name) has no place in the floorplan"
  }
}
if {[dict size $buffers] != 8 || $filter_table eq "" || $meter_table eq ""} {
  error "expected eight port buffers and both tables, found [dict size $buffers] buffers"
}

# orientation that turns the read port to the north
set buffer_master [[dict get $buffers 0] getMaster]
set read_pin [$buffer_master findMTerm {dout1[0]}]
set read_at_top [expr {[[$read_pin getBBox] yMin] > [$buffer_master getHeight] / 2}]
set read_north [expr {$read_at_top ? "R0" : "MX"}]
set read_south [expr {$read_at_top ? "MX" : "R0"}]

lassign $::env(MACRO_TOP_GRID) top_pitch top_offset
proc top_on_grid {y pitch offset} {
  expr {ceil(($y - $offset) / $pitch - 1e-6) * $pitch + $offset}
}
proc snap_up {x step} {
  expr {ceil($x / $step - 1e-6) * $step}
}
proc snap_down {x step} {
  expr {floor($x / $step + 1e-6) * $step}
}

# Table row on the south channel, read side up to C4, with the filter table under the west column
# and the meter table under the east one, and the engine and the request units around them.
set west_x [snap_up [expr {$core_x0 + $::env(WEST_STRIP)}] $site]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set east_x [snap_down [expr {$core_x1 - $::env(EAST_STRIP) - $buffer_width}] $site]
set meter_height [expr {[[$meter_table getMaster] getHeight] / double($dbu)}]
set filter_height [expr {[[$filter_table getMaster] getHeight] / double($dbu)}]
set table_top [top_on_grid [expr {$core_y0 + $::env(SOUTH_CHANNEL) + $meter_height}] $top_pitch $top_offset]
set placements [list \
  [list $filter_table $west_x [expr {$table_top - $filter_height}] $read_north] \
  [list $meter_table $east_x [expr {$table_top - $meter_height}] $read_north]]

# Buffer rows from ports 6 and 7 up, turned in turn so that write sides share C1 and C3. The read
# channel C2 holds little more than the read capture of four ports and takes READ_CHANNEL. C4 also
# carries the merge units' requests into the south region and takes TABLE_CHANNEL. The two write
# channels share the height that is left, less a grid step for each row, and C0 takes the rest.
set read_channel $::env(READ_CHANNEL)
set table_channel $::env(TABLE_CHANNEL)
set write_channel [expr {($core_y1 - $table_top - 4 * $buffer_height - $read_channel - $::env(NORTH_CHANNEL)
                          - $table_channel) / 2.0 - 2 * $top_pitch}]
set row_top $table_top
foreach row {3 2 1 0} {
  set channel [expr {$row == 3 ? $table_channel : $row % 2 ? $read_channel : $write_channel}]
  set row_top [top_on_grid [expr {$row_top + $channel + $buffer_height}] $top_pitch $top_offset]
  if {$row == 3} {
    set buffer_bottom [expr {$row_top - $buffer_height}]
  }
  set orient [expr {$row % 2 == 0 ? $read_north : $read_south}]
  lappend placements [list [dict get $buffers [expr {2 * $row}]] $west_x [expr {$row_top - $buffer_height}] $orient]
  lappend placements [list [dict get $buffers [expr {2 * $row + 1}]] $east_x [expr {$row_top - $buffer_height}] $orient]
}
set north_channel [expr {$core_y1 - $row_top}]
if {$north_channel < $::env(CHANNEL_MIN)} {
  error "channel C0 is [format %.2f $north_channel] um, under $::env(CHANNEL_MIN) um"
}

# Rows narrower than MACRO_EDGE_MIN beside a macro get no tap, so such a macro goes flush with the core.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach placement $placements {
  lassign $placement inst x y orient
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x - $core_x0 > 0 && $x - $core_x0 - $halo_x < $::env(MACRO_EDGE_MIN)} {
    set x $core_x0
  }
  if {$core_x1 - $x - $width > 0 && $core_x1 - $x - $width - $halo_x < $::env(MACRO_EDGE_MIN)} {
    set x [expr {$core_x1 - $width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %9.2f %9.2f %s" [$inst getName] $x $y $orient]
}
puts [format "channel C0 %.2f um" $north_channel]

# soft blockages keep the gaps between the SRAM columns for wires across the rows
set gap_x0 [expr {$west_x + $buffer_width}]
foreach placement [lrange $placements 2 end] {
  lassign $placement inst x y
  if {$x == $east_x} {
    create_blockage -region [list $gap_x0 $y $east_x [expr {$y + $buffer_height}]] -soft
  }
}

# Fences by unit. Lanes and merge units go to the west strip, gather and output mux to the east
# strip. The request units of all ports sit in the south with the engine, the lookup and the
# registers, because their inputs from the merge unit (30 bits) are narrower than the requests,
# lookups and broadcast gate states and filter entries (about 140 nets a port) that would otherwise
# cross every row below the port. Synthesis names only registers after their module, so a gate
# joins the region of the registers and ports that its output reaches, when these all belong to
# that region.
proc region_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_port\[([0-7])\]\.u_(lane|merge)\.} $name -> port]} {
    return west_$port
  }
  if {[regexp {^(u_gather\.|out_)} $name]} {
    return east_strip
  }
  if {[regexp {^(u_engine|u_lookup|u_regs|g_port\[[0-7]\]\.u_buffer\.u_request)\.} $name]} {
    return south
  }
  return core
}

proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set regions [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[is_stop $inst]} {
    set region [region_of [$inst getName]]
    if {![[$inst getMaster] isBlock]} {
      dict set regions [$inst getName] $region
    }
    lappend queue [list $inst $region]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && ![is_stop $driver]} {
      lappend queue [list $driver [region_of [$bterm getName]] 1]
    }
  }
}
set seen [dict create]
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item inst region own
    if {$own ne ""} {
      if {[dict exists $seen [$inst getName] $region]} {
        continue
      }
      dict set seen [$inst getName] $region 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver ne "" && ![is_stop $driver] && ![dict exists $seen [$driver getName] $region]} {
        dict set seen [$driver getName] $region 1
        lappend next [list $driver $region]
      }
    }
  }
  set queue $next
}
dict for {name found} $seen {
  if {[dict size $found] == 1} {
    dict set regions $name [dict keys $found]
  }
}

proc guide_region {block name box regions} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  dict for {inst_name member} $regions {
    if {$member eq $name} {
      $group addInst [$block findInst $inst_name]
    }
  }
  puts [format "region %-10s %8.2f %8.2f %8.2f %8.2f %6d cells" $name {*}$box [llength [$group getInsts]]]
}

# The south region reaches up to the middle of C4 and takes in the foot of the west strip, where the
# request units meet the merge units. Edges lie on rows.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
for {set row 0} {$row < 4} {incr row} {
  set box [[dict get $buffers [expr {2 * $row}]] getBBox]
  set bottom($row) [expr {[$box yMin] / double($dbu)}]
  set top($row) [expr {[$box yMax] / double($dbu)}]
}
proc on_row {y} {
  upvar core_y0 y0 row_height height
  expr {$y0 + round(($y - $y0) / $height) * $height}
}
set south_top [on_row [expr {($bottom(3) + $table_top) / 2.0}]]

# Soft blockages over the mouths of the channels, where they meet the strips and the gap, leave
# room for the wires that turn there.
if {$::env(MOUTH_BLOCKAGE) > 0} {
  set mouth $::env(MOUTH_BLOCKAGE)
  set east_edge [expr {$east_x + $buffer_width}]
  set channels [list [list $top(0) $core_y1] [list $top(1) $bottom(0)] [list $top(2) $bottom(1)] \
    [list $top(3) $bottom(2)] [list $table_top $bottom(3)]]
  foreach span $channels {
    lassign $span channel_bottom channel_top
    foreach {x0 x1} [list $west_x [expr {$west_x + $mouth}] [expr {$gap_x0 - $mouth}] [expr {$east_x + $mouth}] \
                       [expr {$east_edge - $mouth}] $east_edge] {
      create_blockage -region [list $x0 $channel_bottom $x1 $channel_top] -soft
    }
  }
}

# Read channels hold little more than the read capture, so their density is capped to keep each
# port's other logic on the write side of its SRAM. The west ends, where the lane fences reach, are
# left out.
set read_channels [list [list $top(0) $core_y1] [list $top(2) $bottom(1)] [list $south_top $bottom(3)]]
if {$::env(READ_CHANNEL_DENSITY) < 100} {
  foreach span $read_channels {
    lassign $span channel_bottom channel_top
    create_blockage -region [list [expr {$west_x + $::env(WEST_REACH)}] $channel_bottom \
      [expr {$east_x + $buffer_width}] $channel_top] -max_density $::env(READ_CHANNEL_DENSITY)
  }
}

guide_region $block south [list $core_x0 $core_y0 $core_x1 $south_top] $regions

# Each port's lanes and merge unit stay in the stretch of the west strip where its pins are (the
# upper half of its SRAM row's band for the west port, the lower half for the east one) and reach
# into the channel beside it.
for {set row 0} {$row < 4} {incr row} {
  set band_top [expr {$row == 0 ? $core_y1 : [on_row [expr {($bottom([expr {$row - 1}]) + $top($row)) / 2.0}]]}]
  set band_bottom [expr {$row == 3 ? $south_top : [on_row [expr {($bottom($row) + $top([expr {$row + 1}])) / 2.0}]]}]
  set middle [on_row [expr {($band_top + $band_bottom) / 2.0}]]
  set reach [expr {$west_x + $::env(WEST_REACH)}]
  guide_region $block west_[expr {2 * $row}] [list $core_x0 $middle $reach $band_top] $regions
  guide_region $block west_[expr {2 * $row + 1}] [list $core_x0 $band_bottom $reach $middle] $regions
}
guide_region $block east_strip [list [expr {$east_x + $buffer_width}] $buffer_bottom $core_x1 $core_y1] $regions

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage
