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

# Macro rows from the north in ROW_ORDER: a number is a row of two port buffers (ports 2r and
# 2r+1), T the table row, with the filter table under the west column and the meter table under the
# east one. CHANNEL_HEIGHTS gives the channels from the north, one more than the rows; the north
# channel takes what the grid steps leave. Buffer rows turn in turn, so that each pair shares its
# write channel: an even row reads north, an odd one south. The tables read north.
set west_x [snap_up [expr {$core_x0 + $::env(WEST_STRIP)}] $site]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set east_x [snap_down [expr {$core_x1 - $::env(EAST_STRIP) - $buffer_width}] $site]
set meter_height [expr {[[$meter_table getMaster] getHeight] / double($dbu)}]
set filter_height [expr {[[$filter_table getMaster] getHeight] / double($dbu)}]
set row_order $::env(ROW_ORDER)
set channel_heights $::env(CHANNEL_HEIGHTS)
if {[llength $channel_heights] != [llength $row_order] + 1 || [lsort [lmap r $row_order {string cat $r}]] ne {0 1 2 3 T}} {
  error "ROW_ORDER needs rows 0 to 3 and T, and CHANNEL_HEIGHTS one channel more"
}
# METER_TABLE_FLIP turns the meter table about its vertical axis, which takes its write port from the
# west end of its foot to the east end.
set meter_orient [expr {!$::env(METER_TABLE_FLIP) ? $read_north : ($read_north eq "R0" ? "MY" : "R180")}]
set placements {}
set row_top [expr {$core_y0 + [lindex $channel_heights end]}]
set row_tops [dict create]
for {set index [expr {[llength $row_order] - 1}]} {$index >= 0} {incr index -1} {
  set row [lindex $row_order $index]
  set height [expr {$row eq "T" ? $meter_height : $buffer_height}]
  set row_top [top_on_grid [expr {$row_top + $height}] $top_pitch $top_offset]
  dict set row_tops $row $row_top
  if {$row eq "T"} {
    set table_top $row_top
    lappend placements [list $filter_table $west_x [expr {$row_top - $filter_height}] $read_north] \
      [list $meter_table $east_x [expr {$row_top - $meter_height}] $meter_orient]
  } else {
    set orient [expr {$row % 2 == 0 ? $read_north : $read_south}]
    lappend placements [list [dict get $buffers [expr {2 * $row}]] $west_x [expr {$row_top - $buffer_height}] $orient]
    lappend placements [list [dict get $buffers [expr {2 * $row + 1}]] $east_x [expr {$row_top - $buffer_height}] $orient]
  }
  if {$index > 0} {
    set row_top [expr {$row_top + [lindex $channel_heights $index]}]
  }
}
set buffer_bottom [expr {[dict get $row_tops [lindex $row_order end]] - ([lindex $row_order end] eq "T" ? $meter_height : $buffer_height)}]
set north_channel [expr {$core_y1 - $row_top}]
if {$north_channel < $::env(CHANNEL_MIN)} {
  error "the north channel is [format %.2f $north_channel] um, under $::env(CHANNEL_MIN) um"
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
puts [format "north channel %.2f um" $north_channel]

# soft blockages keep the gaps between the SRAM columns of the buffer rows for wires across the rows
set gap_x0 [expr {$west_x + $buffer_width}]
foreach placement $placements {
  lassign $placement inst x y
  if {$x == $east_x && $inst ne $meter_table} {
    create_blockage -region [list $gap_x0 $y $east_x [expr {$y + $buffer_height}]] -soft
  }
}

# Fences by unit. Lanes and merge units go to the west strip, gather and output mux to the east
# strip. The request units of all ports sit in the engine region with the engine, the lookup and
# the registers, because their inputs from the merge unit (30 bits) are narrower than the requests,
# lookups and broadcast gate states and filter entries (about 140 nets a port) that would otherwise
# cross every row between the port and the engine. Synthesis names only registers after their module, so a gate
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
    return engine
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


# Rows and channels from the north. Each macro row owns a band from the middle of the channel above
# it to the middle of the channel below (the outer bands reach the core's edges). Edges lie on rows.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc on_row {y} {
  upvar core_y0 y0 row_height height
  expr {$y0 + round(($y - $y0) / $height) * $height}
}
set spans {}
foreach row $row_order {
  set top [dict get $row_tops $row]
  lappend spans [list $row [expr {$top - ($row eq "T" ? $meter_height : $buffer_height)}] $top]
}
set channels [list [list [lindex $spans 0 2] $core_y1]]
for {set index 1} {$index < [llength $spans]} {incr index} {
  lappend channels [list [lindex $spans $index 2] [lindex $spans [expr {$index - 1}] 1]]
}
lappend channels [list $core_y0 [lindex $spans end 1]]
set bands [dict create]
for {set index 0} {$index < [llength $spans]} {incr index} {
  lassign [lindex $channels $index] above_bottom above_top
  lassign [lindex $channels [expr {$index + 1}]] below_bottom below_top
  set band_top [expr {$index == 0 ? $core_y1 : [on_row [expr {($above_bottom + $above_top) / 2.0}]]}]
  set band_bottom [expr {$index == [llength $spans] - 1 ? $core_y0 : [on_row [expr {($below_bottom + $below_top) / 2.0}]]}]
  dict set bands [lindex $spans $index 0] [list $band_bottom $band_top]
}
set reach [expr {$west_x + $::env(WEST_REACH)}]
set east_edge [expr {$east_x + $buffer_width}]

# Soft blockages over the mouths of the channels, where they meet the strips and the gap, leave
# room for the wires that turn there.
if {$::env(MOUTH_BLOCKAGE) > 0} {
  set mouth $::env(MOUTH_BLOCKAGE)
  foreach span [lrange $channels 0 end-1] {
    lassign $span channel_bottom channel_top
    foreach {x0 x1} [list $west_x [expr {$west_x + $mouth}] [expr {$gap_x0 - $mouth}] [expr {$east_x + $mouth}] \
                       [expr {$east_edge - $mouth}] $east_edge] {
      create_blockage -region [list $x0 $channel_bottom $x1 $channel_top] -soft
    }
  }
}

# A channel that only buffer rows' read sides face holds little more than the read capture, so its
# density is capped to keep each port's other logic on the write side of its SRAM. The west ends,
# where the lane fences reach, are left out.
for {set index 0} {$index < [llength $channels]} {incr index} {
  set faces {}
  if {$index > 0} {
    set row [lindex $spans [expr {$index - 1}] 0]
    lappend faces [expr {$row eq "T" ? "table" : ($row % 2 ? "read" : "write")}]
  }
  if {$index < [llength $spans]} {
    set row [lindex $spans $index 0]
    lappend faces [expr {$row eq "T" ? "table" : ($row % 2 ? "write" : "read")}]
  }
  if {[lsort -unique $faces] eq "read" && $::env(READ_CHANNEL_DENSITY) < 100} {
    lassign [lindex $channels $index] channel_bottom channel_top
    create_blockage -region [list $reach $channel_bottom $east_edge $channel_top] -max_density $::env(READ_CHANNEL_DENSITY)
    puts [format "read channel %.2f-%.2f capped at %s%%" $channel_bottom $channel_top $::env(READ_CHANNEL_DENSITY)]
  }
}

# Screens cap the placement density in the boxes of PLACE_SCREENS (x0 y0 x1 y1 percent each), to
# leave tracks for the wires that pass there.
foreach {x0 y0 x1 y1 density} $::env(PLACE_SCREENS) {
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
  puts [format "screen %.2f %.2f %.2f %.2f capped at %s%%" $x0 $y0 $x1 $y1 $density]
}

proc guide_region {block name boxes regions} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  dict for {inst_name member} $regions {
    if {$member eq $name} {
      $group addInst [$block findInst $inst_name]
    }
  }
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "region %-10s %s %6d cells, %.0f um2 of boxes" $name [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}]] \
    [llength [$group getInsts]] $area]
}

# The east strip holds the gather from the foot of the lowest buffer row to the north edge, or
# within GATHER_SPAN of the middle of the die, with EAST_REACH into the channels beside the tables.
set buffer_rows_bottom [tcl::mathfunc::min {*}[lmap span $spans {expr {[lindex $span 0] eq "T" ? Inf : [lindex $span 1]}}]]
set gather_bottom $buffer_rows_bottom
set gather_top $core_y1
if {$::env(GATHER_SPAN) > 0} {
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set gather_bottom [on_row [expr {$middle - $::env(GATHER_SPAN) / 2.0}]]
  set gather_top [on_row [expr {$middle + $::env(GATHER_SPAN) / 2.0}]]
}
set east_reach $::env(EAST_REACH)
set gather_boxes [list [list $east_edge $gather_bottom $core_x1 $gather_top]]
set table_index [lsearch -exact $row_order T]
lassign [lrange [lindex $spans $table_index] 1 2] table_bottom table_top

# The engine region holds the table row's band, the whole width where the east strip does not
# reach, and the halves of the channels beside it east of the lane fences, short of a band of
# ENGINE_READ_BAND along the buffer rows where their read capture stands.
lassign [dict get $bands T] engine_bottom engine_top
set engine_east [expr {$engine_top <= $buffer_rows_bottom ? $core_x1 : $east_edge}]
set channel_east [expr {$engine_east - $east_reach}]
set engine_boxes [list [list $core_x0 $table_bottom $engine_east $table_top]]
if {$engine_bottom < $table_bottom} {
  lappend engine_boxes [list $core_x0 $engine_bottom $channel_east $table_bottom]
}
if {$engine_top > $table_top} {
  lappend engine_boxes [list $core_x0 $table_top $channel_east $engine_top]
}
if {$table_index > 0} {
  set limit [on_row [expr {[lindex $spans [expr {$table_index - 1}] 1] - $::env(ENGINE_READ_BAND)}]]
  if {$limit > $engine_top} {
    lappend engine_boxes [list $reach $engine_top $channel_east $limit]
  }
  if {$east_reach > 0} {
    lappend gather_boxes [list $channel_east $table_top $east_edge $limit]
  }
}
if {$table_index < [llength $spans] - 1} {
  set limit [on_row [expr {[lindex $spans [expr {$table_index + 1}] 2] + $::env(ENGINE_READ_BAND)}]]
  if {$limit < $engine_bottom} {
    lappend engine_boxes [list $reach $limit $channel_east $engine_bottom]
  }
  if {$east_reach > 0} {
    lappend gather_boxes [list $channel_east $limit $east_edge $table_bottom]
  }
}
guide_region $block east_strip $gather_boxes $regions
guide_region $block engine $engine_boxes $regions

# Each port's lanes and merge unit stay in the stretch of the west strip where its pins are (the
# upper half of its SRAM row's band for the west port, the lower half for the east one) and reach
# into the channel beside it.
for {set row 0} {$row < 4} {incr row} {
  lassign [dict get $bands $row] band_bottom band_top
  set middle [on_row [expr {($band_top + $band_bottom) / 2.0}]]
  guide_region $block west_[expr {2 * $row}] [list [list $core_x0 $middle $reach $band_top]] $regions
  guide_region $block west_[expr {2 * $row + 1}] [list [list $core_x0 $band_bottom $reach $middle]] $regions
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage
