source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(TOP_BUILD)/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# TopMetal2 straps run in pairs, 10 um wide and 10 um apart, on a 100 um pitch. Being wider than
# 5 um, they must keep 5 um to every TopMetal2 line beside them. The offset puts the last pair
# over the north band, which no other strap reaches. The straps run from the west to the east
# die edge, where the chip feeds them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [$block findRegion north]
if {$band eq "NULL"} {
  error "no north region in the floorplan"
}
set band_bottom [expr {([[lindex [$band getBoundaries] 0] yMin] - [$core yMin]) / double($dbu)}]
set strap_pitch 100.0
set strap_offset [expr {fmod($band_bottom, $strap_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes
# Each lane brings its own grid up to its TopMetal1 pins, so the top only drops vias onto them.
define_pdn_grid -name lane -macro -cells bse_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# supply pins
# pdngen adds a 2 um box at each end of a strap that reaches the boundary. The strap's own box
# covers both, so they are dropped, and each strap is one pin box from edge to edge.
proc inside {box outer} {
  expr {$box ne $outer && [$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax]
        && [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}
}

foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      set kept {}
      foreach box $boxes {
        set covered 0
        foreach outer $boxes {
          if {[inside $box $outer]} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
      puts "pdn: $name: [llength $kept] pin boxes of [llength $boxes]"
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/4_pdn.odb
