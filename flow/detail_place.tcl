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

if {$timing_driven} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
optimize_mirroring
check_placement -verbose
report_design_area

save_stage
write_verilog $::env(FLOW_OUTPUT).v
