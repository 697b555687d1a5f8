source flow/load.tcl

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
add_global_connection -net $power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# core grid, fed from the west and east ends of the met5 straps
lassign $::env(PDN_MET4_STRAP) met4_width met4_pitch met4_offset
lassign $::env(PDN_MET5_STRAP) met5_width met5_pitch met5_offset
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings, joined where the met5 straps cross their met4 sides
# The core straps stop PDN_MACRO_HALO short of each SRAM, because a met4 strap that ended 0.64 um
# from the row-1 SRAMs left their top pins no way in and shorted to them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -grid_over_boundary \
  -halo $::env(PDN_MACRO_HALO)
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Supply pins only at the west and east ends of the met5 straps, where the chip's rings join them,
# so that drop analysis feeds the grid there and not along the whole strap.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
foreach net_name [list $power $ground] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        continue
      }
      set width [expr {[$box yMax] - [$box yMin]}]
      foreach x0 [list [$die xMin] [expr {[$die xMax] - $width}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$net_name: $ends pins at met5 strap ends"
}

save_stage
