source flow/load.tcl

# density caps only steer global placement, and taps under them fail the placement check
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement

# The fences go once the cells are legal, so that clock tree and repair buffers can sit among the
# cells of the strips.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The scan stitch and the long nets between fences leave slew and load faults, such as the scan_en
# trunk and the request units' room signal to their ports, so they are repaired here.
# A buffer goes between each port that switches and the logic, as the integrator expects. The
# buffers come in only now, because the fences of the strips would have kept them from their pins.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passed over rst_core_n, so every input that still meets logic other than one buffer
# gets its buffer here; the clock pins feed their trees' root buffers
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in {clk_core clk_reg}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match "*__buf_*" [$first getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer \
    -net_name port_buffered
  puts "port buffer for [$bterm getName]"
}

# Repair took the buffer of rst_core_n out again, so the buffers at the ports are kept from
# removal and resizing from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match "*__buf_*" [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

if {$timing_driven} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
}
optimize_mirroring
check_placement -verbose
report_design_area

save_stage
write_verilog $::env(FLOW_OUTPUT).v
