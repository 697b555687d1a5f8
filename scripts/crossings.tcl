# Counts the signal nets that must cross each SRAM row vertically and each column of SRAMs
# horizontally on a placed database, from the bounding box of each net's pins, and sets them
# against the tracks of met1 to met4 where those wires can run. SRAMs block met1 to met4, so a net
# that spans a row must use the west strip, the column gap or the east strip, and a net that spans
# a column must use a channel.
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# macro rows and columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                         [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getName]]
  }
}
set west_x [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 0}]]
set east_x [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 2}]]
set columns {}
foreach m $macros {
  lassign $m x0 y0 x1 y1
  if {[lsearch -exact $columns [list $x0 $x1]] < 0} {
    lappend columns [list $x0 $x1]
  }
}
set columns [lsort -real -index 0 $columns]
set gap_x0 [lindex $columns 0 1]
set gap_x1 $east_x
foreach column $columns {
  if {[lindex $column 0] > $gap_x0 + 1} {
    set gap_x1 [expr {min($gap_x1, [lindex $column 0])}]
  }
}
set rows {}
foreach m [lsort -real -index 1 $macros] {
  lassign $m x0 y0 x1 y1
  if {[llength $rows] && $y0 < [lindex $rows end 1]} {
    lset rows end [list [expr {min([lindex $rows end 0], $y0)}] [expr {max([lindex $rows end 1], $y1)}]]
  } else {
    lappend rows [list $y0 $y1]
  }
}

# pin bounding box of each signal net
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set mterm [$iterm getMTerm]
      set box [$mterm getBBox]
      set origin [$inst getOrigin]
      set orient [$inst getOrient]
      set transform [odb::dbTransform]
      $transform setOrient $orient
      $transform setOffset [odb::Point [lindex $origin 0] [lindex $origin 1]]
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend xs [expr {[$rect xCenter] / $dbu}]
      lappend ys [expr {[$rect yCenter] / $dbu}]
    } else {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / $dbu}]
      lappend ys [expr {$y / $dbu}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {[$box xCenter] / $dbu}]
      lappend ys [expr {[$box yCenter] / $dbu}]
    }
  }
  if {[llength $xs] > 1} {
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}

# Track supply: met2 and met4 run vertically, met1 and met3 horizontally. Each of the two met4
# straps in a pitch of PDN_MET4_STRAP (width pitch offset) takes twice its width of met4, with its
# spacing and vias, and half of met1 goes to the cells' own pins and wires.
lassign $::env(PDN_MET4_STRAP) strap_width strap_pitch
set vertical_per_um [expr {1 / 0.46 + (1 - 4 * $strap_width / $strap_pitch) / 0.92}]
set horizontal_per_um [expr {0.5 / 0.34 + 1 / 0.68}]

# vertical demand along each row
puts [format "%-24s %8s %8s %8s %8s" "row (um)" west gap east detour]
puts [format "%-24s %8.0f %8.0f %8.0f" "tracks" [expr {($west_x - $core_x0) * $vertical_per_um}] \
  [expr {($gap_x1 - $gap_x0) * $vertical_per_um}] [expr {($core_x1 - $east_x) * $vertical_per_um}]]
foreach row $rows {
  lassign $row row_y0 row_y1
  set count [dict create west 0 gap 0 east 0 detour 0]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $row_y0 || $y1 <= $row_y1} {
      continue
    }
    if {$x0 <= $west_x} {
      dict incr count west
    } elseif {$x1 >= $east_x} {
      dict incr count east
    } elseif {$x0 <= $gap_x1 && $x1 >= $gap_x0} {
      dict incr count gap
    } else {
      dict incr count detour
    }
  }
  puts [format "%-24s %8d %8d %8d %8d" [format "%.1f-%.1f" $row_y0 $row_y1] {*}[dict values $count]]
}

# horizontal demand in each channel, across the middle of each SRAM column
set channels {}
set bottom $core_y0
foreach row $rows {
  lappend channels [list $bottom [lindex $row 0]]
  set bottom [lindex $row 1]
}
lappend channels [list $bottom $core_y1]
# a net that spans a column is counted in the channel nearest the middle of its pins
proc channel_of {y channels} {
  set best ""
  set distance Inf
  foreach channel $channels {
    lassign $channel y0 y1
    set away [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$away < $distance} {
      set distance $away
      set best $channel
    }
  }
  return $best
}

puts ""
puts [format "%-24s %8s %8s %8s" "channel (um)" tracks west east]
foreach channel $channels {
  lassign $channel channel_y0 channel_y1
  set line [format "%-24s %8.0f" [format "%.1f-%.1f" $channel_y0 $channel_y1] \
    [expr {($channel_y1 - $channel_y0) * $horizontal_per_um}]]
  foreach column $columns {
    set middle [expr {([lindex $column 0] + [lindex $column 1]) / 2.0}]
    set crossing 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $middle && $x1 > $middle && [channel_of [expr {($y0 + $y1) / 2.0}] $channels] eq $channel} {
        incr crossing
      }
    }
    append line [format " %8d" $crossing]
  }
  puts $line
}
