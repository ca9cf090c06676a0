source flow/common/stage.tcl
read_db $build/3_scan.odb
source $build/bus_bands.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# the first pair sits in the west strip, ahead of the sram column
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 1.6

# Metal5 straps lie on rails of their own net (VDD on odd rails from the core edge) and
# leave the bus bands free. The rail below a strap is joined to it by one short stack
# of four cuts. Joined along its whole length, the stack becomes a wall across every
# Metal2 and Metal4 track, and vertical routes cannot cross the strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set row_height 3.78
set strap_width 2.0
set strap_pitch [expr {10 * $row_height}]
set clearance 2.0
set free_low $core_low
set intervals {}
foreach band [lsort -real -index 0 $bus_bands] {
  lassign $band band_low band_high
  lappend intervals [list $free_low [expr {$band_low - $clearance}]]
  set free_low [expr {$band_high + $clearance}]
}
lappend intervals [list $free_low $core_high]
foreach interval $intervals {
  lassign $interval low high
  set rail [expr {int(ceil(($low - $core_low + $strap_width / 2) / $row_height))}]
  if {$rail % 2 == 0} { incr rail }
  set offset [expr {$rail * $row_height - $strap_width / 2}]
  set reach [expr {$high - $core_low - $offset - $row_height - $strap_width}]
  if {$reach < 0} continue
  set count [expr {int(floor($reach / $strap_pitch)) + 1}]
  add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
    -pitch $strap_pitch -offset $offset -number_of_straps $count -starts_with POWER
}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# srams: Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# no Metal5 strap may reach into a bus band (via pads of the rail stacks may)
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne "Metal5"} continue
      foreach band $bus_bands {
        lassign $band band_low band_high
        if {[$box yMax] > $band_low * $dbu && [$box yMin] < $band_high * $dbu} {
          error "Metal5 strap of $net_name in a bus band at y [expr {double([$box yMin]) / $dbu}]"
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_pdn.odb
