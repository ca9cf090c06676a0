source flow/common/libraries.tcl
source flow/common/stage.tcl
read_corner_libraries slow
read_db $synth_odb

# only the buffers of the technology mapping exist at this point
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core from the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization $::env(LANE_UTILIZATION)
set aspect $::env(LANE_ASPECT)
set core_margin 2.4
set core_area [expr {$cell_area / $utilization}]

# die width w solves (w - 2m)(aspect w - 2m) = core area, rounded up to 5 um
set quad_b [expr {-2.0 * $core_margin * (1.0 + $aspect)}]
set quad_c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_width [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
set die_width [expr {5.0 * ceil($die_width / 5.0)}]
set die_height [expr {$aspect * $die_width}]
puts [format "lane die %.2f x %.2f um for %.0f um2 of cells and macros" $die_width $die_height $cell_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram column
proc sram_instance {master_name instance_part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$instance_part*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "expected one $master_name named *$instance_part*, found [llength $found]" }
  return [lindex $found 0]
}
set window0 [sram_instance RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram0.]
set window1 [sram_instance RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram1.]
set even [sram_instance RM_IHPSG13_2P_256x32_c2_bm_bist u_sram_even.]
set odd [sram_instance RM_IHPSG13_2P_256x32_c2_bm_bist u_sram_odd.]
proc height_of {inst} { return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set row_height 3.78
set west_strip 20.16
set south_strip [expr {6 * $row_height}]
set capture_reach 30.0
set hold_rows 5
set first_channel [expr {$row_height * ceil((2 * $capture_reach + $hold_rows * $row_height) / $row_height)}]
set second_channel [expr {$row_height * ceil((2 * 20.0 + $hold_rows * $row_height) / $row_height)}]
set halo 4.0
set back_gap [expr {2 * $halo}]

set column_x [expr {$core_x + $west_strip}]
set window0_y [expr {$core_y + $south_strip}]
set window1_y [expr {$window0_y + [height_of $window0] + $first_channel}]
set even_y [expr {$window1_y + [height_of $window1] + $back_gap}]
set odd_y [expr {$even_y + [height_of $even] + $second_channel}]
proc on_grid {value} { return [expr {0.005 * round($value / 0.005)}] }

place_macro -macro_name [$window0 getName] -location [list $column_x [on_grid $window0_y]] -orientation MX
place_macro -macro_name [$window1 getName] -location [list $column_x [on_grid $window1_y]] -orientation R0
place_macro -macro_name [$even getName] -location [list $column_x [on_grid $even_y]] -orientation MX
place_macro -macro_name [$odd getName] -location [list $column_x [on_grid $odd_y]] -orientation R0
puts [format "channels %.2f and %.2f um, column top at %.2f um" $first_channel $second_channel [expr {$odd_y + [height_of $odd]}]]

# keep-outs around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [list $window0 $window1 $even $odd] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# bus bands on Metal5, away from the window srams' pin edges
set pin_pitch 0.84
set band_margin 20.16
proc bus_ports {prefix fields} {
  set ports {}
  foreach field $fields {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq "${prefix}_$field"} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${prefix}_$field\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} { error "no port ${prefix}_$field" }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}
set sum_fields {valid beat ms window mark complete data}
set result_fields {valid data}
set sum_in [bus_ports sin $sum_fields]
set sum_out [bus_ports sout $sum_fields]
set result_in [bus_ports rin $result_fields]
set result_out [bus_ports rout $result_fields]

set sum_band_low [on_grid [expr {0.42 * ceil(($window0_y + $band_margin) / 0.42)}]]
set sum_band_high [expr {$sum_band_low + $pin_pitch * [llength $sum_in]}]
set window1_top [expr {$window1_y + [height_of $window1]}]
set result_band_high [on_grid [expr {0.42 * floor(($window1_top - $band_margin) / 0.42)}]]
set result_band_low [expr {$result_band_high - $pin_pitch * [llength $result_in]}]

proc place_bus {west_ports east_ports low} {
  global die_width pin_pitch
  set y $low
  foreach west $west_ports east $east_ports {
    set y [expr {$y + $pin_pitch}]
    place_pin -pin_name $west -layer Metal5 -location [list 0 $y] -pin_size {1.2 0.3} -force_to_die_boundary
    place_pin -pin_name $east -layer Metal5 -location [list $die_width $y] -pin_size {1.2 0.3} -force_to_die_boundary
  }
}
place_bus $sum_in $sum_out $sum_band_low
place_bus $result_in $result_out $result_band_low

# north edge, clock in the middle
set north_west {cfg_bin_count cfg_bin_start cfg_bin_step lane_id rst_n}
set north_east {test_mode scan_en scan_in scan_out stat_busy stat_overrun}
set north {}
foreach group [concat $north_west clk $north_east] {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {
      set name [$bterm getName]
      expr {[regexp "^$group\(\\\[\\d+\\\]\)?$" $name] ? $name : [continue]}
    }]] {
    lappend north $bterm
  }
}
set north_pitch 1.92
set clock_index [lsearch $north clk]
set x [expr {0.48 * round($die_width / 2.0 / 0.48) - $clock_index * $north_pitch}]
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -pin_size {0.3 1.2} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# bands recorded for the grid and the floorplan check
set band_file [open $build/bus_bands.tcl w]
puts $band_file [list set bus_bands [list [list $sum_band_low $sum_band_high] [list $result_band_low $result_band_high]]]
close $band_file

report_design_area
write_db $build/2_floorplan.odb
