source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Revision B keeps every pin of revision A: with FLOW_PINS_DEF, each pin takes the layer and shape
# that it has in that layout, and a pin missing on either side stops the stage.
proc copy_pins {block def_file} {
  set tech [ord::get_db_tech]
  set text [read [set channel [open $def_file]]]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def_file has no PINS section"
  }
  set copied {}
  foreach record [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $record -> name]} {
      continue
    }
    if {[regexp {USE (POWER|GROUND)} $record]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
          $record -> layer x0 y0 x1 y1 status x y]} {
      error "pin $name in $def_file has no shape and north-facing place that this stage reads"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def_file is not in the netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    lappend copied $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $copied} {
      error "pin [$bterm getName] has no place in $def_file"
    }
  }
  puts "copied [llength $copied] pins from $def_file"
}

if {[info exists ::env(FLOW_PINS_DEF)] && $::env(FLOW_PINS_DEF) ne ""} {
  copy_pins $block $::env(FLOW_PINS_DEF)
  save_stage
  exit
}

# Revision A's pins stand where the pin map puts them. The pin placer gave the south pins other
# places in each build (runs/r13), so the map fixes them for good.
if {[info exists ::env(PIN_MAP)] && $::env(PIN_MAP) ne ""} {
  set placed {}
  set channel [open $::env(PIN_MAP)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(west|east|south|north)\s+\d+\s+(\S+)\s+(?:in|out|inout)\s+(\S+)\s+([0-9.]+)\s*$} $line \
          -> edge name layer position]} {
      continue
    }
    set location [dict get [dict create west [list 0 $position] east [list $die_width $position] \
      south [list $position 0] north [list $position $die_height]] $edge]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pin [$bterm getName] has no place in $::env(PIN_MAP)"
    }
  }
  puts "placed [llength $placed] pins from $::env(PIN_MAP)"
  save_stage
  exit
}

# bus widths, to split each mac_ bus into eight ports
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(mac_\w+)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr widths $bus
  }
}

set lane_pins [dict create]
set chain_pins [dict create]
set out_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(mac_\w+)\[(\d+)\]$} $name -> bus bit]} {
    set port [expr {$bit / ([dict get $widths $bus] / 8)}]
    dict lappend lane_pins $port $name
  } elseif {[string match out_* $name]} {
    lappend out_pins $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain] && $chain < $::env(SCAN_CORE_CHAINS)} {
    dict lappend chain_pins $chain $name
  } elseif {$name ne "clk_core"} {
    lappend south_pins $name
  }
}

# West edge, port 0 at the north. Each SRAM row owns the edge from the middle of the channel below
# it to the middle of the channel above, and its west port takes the upper half of that, so that a
# port's pins and merge unit stay level with its own SRAM.
set buffers [port_buffers $block]
set spans {}
for {set row 0} {$row < 4} {incr row} {
  set box [[dict get $buffers [expr {2 * $row}]] getBBox]
  lappend spans [list $row [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set table_bottom Inf
set table_top -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni [dict values $buffers]} {
    set table_bottom [expr {min($table_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set table_top [expr {max($table_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
lappend spans [list T $table_bottom $table_top]
set spans [lsort -real -decreasing -index 2 $spans]
for {set index 0} {$index < [llength $spans]} {incr index} {
  lassign [lindex $spans $index] row bottom top
  if {$row eq "T"} {
    continue
  }
  set band_top [expr {$index == 0 ? $core_top : ([lindex $spans [expr {$index - 1}] 1] + $top) / 2.0}]
  set band_bottom [expr {$index == [llength $spans] - 1 ? $core_bottom : ($bottom + [lindex $spans [expr {$index + 1}] 2]) / 2.0}]
  set middle [expr {($band_top + $band_bottom) / 2.0}]
  set_io_pin_constraint -pin_names [dict get $lane_pins [expr {2 * $row}]] \
    -region [format "left:%.2f-%.2f" $middle $band_top]
  set_io_pin_constraint -pin_names [dict get $lane_pins [expr {2 * $row + 1}]] \
    -region [format "left:%.2f-%.2f" $band_bottom $middle]
}

# East edge around its middle, control pins in the middle. The data pins are interleaved so that
# the four beat bits that one read data bit loads (j, j+32, j+64 and j+96) lie side by side in the
# gather unit, which keeps each port's read data from running the length of the east strip.
set data_width [llength [lsearch -all $out_pins {out_data*}]]
set slots 4
set order {}
for {set bit 0} {$bit < $data_width / $slots} {incr bit} {
  if {$bit == $data_width / $slots / 2} {
    lappend order {*}[lsort -dictionary [lsearch -all -inline -not $out_pins {out_data*}]]
  }
  for {set slot [expr {$slots - 1}]} {$slot >= 0} {incr slot -1} {
    lappend order "out_data\[[expr {$bit + $slot * $data_width / $slots}]\]"
  }
}
set out_step [expr {$::env(OUT_PIN_SPAN) / double([llength $order])}]
set out_top [expr {($die_height + $::env(OUT_PIN_SPAN) - $out_step) / 2.0}]
foreach name $order {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_width $out_top] -force_to_die_boundary
  set out_top [expr {$out_top - $out_step}]
}

# south edge, with the ends of chains 0 to 6 under their stripes of the core
set stripe [expr {($core_right - $core_left) / $::env(SCAN_CORE_CHAINS)}]
dict for {chain names} $chain_pins {
  set left [expr {$core_left + $chain * $stripe}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $left [expr {$left + $stripe}]]
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2.0}] 0] \
  -force_to_die_boundary

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 20

save_stage
