foreach name {CLOCK_TREE_CORNER CLOCK_TREE_MODE CLOCK_TREE_LIBS CLOCK_TREE_NETLIST CLOCK_TREE_SPEF CLOCK_TREE_SDC
              CLOCK_TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# design
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_TREE_NETLIST)
link_design psfp
read_spef $::env(CLOCK_TREE_SPEF)

# the constraints make the clocks propagated only when this is set
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

set report [open $::env(CLOCK_TREE_REPORT).new w]
puts $report "corner $::env(CLOCK_TREE_CORNER)"
puts $report "mode $::env(CLOCK_TREE_MODE)"
puts $report "netlist $::env(CLOCK_TREE_NETLIST)"
puts $report "parasitics $::env(CLOCK_TREE_SPEF)"
puts $report "constraints $::env(CLOCK_TREE_SDC)"
foreach lib $::env(CLOCK_TREE_LIBS) {
  puts $report "library $lib"
}

# clock nets without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set pin [get_pins $name]
  } else {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[sta::is_clock $pin]} {
    puts $report "unannotated [get_full_name $pin]"
    incr bare
  }
}
puts $report "unannotated clock drivers $bare"

# Arrivals are read per clock edge from report_arrival, and the edge time is taken off, so that a sink
# behind an odd number of inverters gives its delay from the falling edge.
set timed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set edge_time(^) [sta::time_sta_ui $rise]
  set edge_time(v) [sta::time_sta_ui $fall]
  puts $report "clock $name period [get_property $clock period] propagated [get_property $clock is_propagated]"

  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f} $line -> source edge early late]
          && $source eq $name && $early ne "---"} {
        set early [format %.4f [expr {$early - $edge_time($edge)}]]
        set late [format %.4f [expr {$late - $edge_time($edge)}]]
        puts $report "sink $pin_name $cell $edge $early $late"
        dict set timed $pin_name 1
        incr count
      }
    }
  }
  puts $report "sinks $count"
}

# register and macro clock pins that no clock reaches
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {![dict exists $timed $pin_name]} {
    puts $report "unclocked $pin_name [get_property [get_cells -of_objects $pin] ref_name]"
  }
}

puts $report "end"
close $report
file rename -force $::env(CLOCK_TREE_REPORT).new $::env(CLOCK_TREE_REPORT)
