source [file join [file dirname [info script]] libraries.tcl]

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(LANE_VIEWS)/bse_lane.lef
read_verilog $::env(TOP_NETLIST)
link_design bse_top
read_top_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# lanes by query
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bse_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4} {
  error "expected four bse_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# top cell area by region
# Flops are counted at the area of their scan twin, which replaces them before placement.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set db [ord::get_db]
proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set region_modules {
  west {u_sum_in}
  result_register {u_result_out}
  registers {u_ahb_regs u_cfg_sync}
  north {u_reset_sync}
}

# The core side of the configuration transfer feeds only u_sum_in, and the normalizer reads it
# within the same cycle, so its registers stand at the west end of the band.
set region_overrides [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_cfg_sync/cfg_*" [$inst getName]]} {
    dict set region_overrides [$inst getName] north
  }
}

# The eight-strongest list stands in the band beside the copies and the read mux that take its
# 432 bits, and only the 64-bit record runs up the east column to it. The column keeps the
# result register, the logic in front of it and the local reset.
proc result_register_cone {block} {
  set cone [dict create]
  set work {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern {u_result_out/res_* u_result_out/record_count* u_result_out/u_local_reset*} {
      if {[string match $pattern $name]} {
        dict set cone $name 1
        lappend work $inst
      }
    }
  }
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set name [$driver getName]
        if {[$source isOutputSignal] && [string match "u_result_out/*" $name]
            && ![[$driver getMaster] isSequential] && ![dict exists $cone $name]} {
          dict set cone $name 1
          lappend work $driver
        }
      }
    }
  }
  return $cone
}
set result_cone [result_register_cone $block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_result_out/*" $name] && ![dict exists $result_cone $name]} {
    dict set region_overrides $name registers
  }
}

# station regions
# The sum bus's input register stands beside the sum ports, its bus register beside lane 0's
# sin pins, and the result register between lane 3's rout pins and the res ports, so that each
# bus runs straight on Metal5 between a pin band and its register. The registers' clock gates
# and reset ties go with them. The gain register, which loads on the input register's gated
# clock, stays with the normalizers that it feeds: at the foot of the column its path through
# them to the bus register ran up the column and back, and missed setup by 0.37 ns at placement.
set stations {
  sum_input {u_sum_in/in_* u_sum_in/u_gain_gate*}
  sum_bus {u_sum_in/bus_* u_sum_in/u_bus_data_gate*}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {station patterns} $stations {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set region_overrides $name $station
      }
    }
  }
  if {[dict exists $result_cone $name]} {
    dict set region_overrides $name result_register
  }
}

set region_area [dict create west 0.0 east 0.0 registers 0.0 north 0.0 sum_input 0.0 sum_bus 0.0 result_register 0.0]
set region_insts [dict create west {} east {} registers {} north {} sum_input {} sum_bus {} result_register {}]
foreach inst [$block getInsts] {
  set top_module [lindex [split [$inst getName] /] 0]
  set region ""
  if {[dict exists $region_overrides [$inst getName]]} {
    set region [dict get $region_overrides [$inst getName]]
  } else {
    dict for {name modules} $region_modules {
      if {$top_module in $modules} {
        set region $name
      }
    }
  }
  if {$region eq ""} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
  }
  dict set region_area $region [expr {[dict get $region_area $region] + [master_area $master]}]
  dict lappend region_insts $region $inst
}

# die and core
# The lane row sets the height of the columns. The register file, the crossings and the
# eight-strongest list stand at the east end of the band, above lane 3 and the east column, and
# their area sets the height of the band. The rest of the band holds the reset synchronizer, the
# clock root and the configuration repeaters. Rows within the halo of a lane are cut, so the
# channels and the gaps around the row hold no cells. The margins lie on the routing tracks, and
# in y also on the rows.
set margin 10.08
set margin_y 11.34
set channel 20.16
set halo 10.08

# The column widths and the band height were sized at the RTL freeze of Release 1.0, at 52% fill
# (the east column at least 40 um wide for the record's 70 wires north to the list and the port
# buffers beside them). They stay as they were, so that the outline, the lanes' places, the pins
# and the straps of every release match, and the fill that the cells of this netlist give them is
# reported.
set west_width 121.92
set east_width 40.32
set band_height 204.12
set row_width [expr {4 * $lane_width + 3 * $channel}]
set core_width [snap_up [expr {$west_width + $halo + $row_width + $halo + $east_width}] $site_width]
set registers_width [snap_up [expr {$lane_width + $halo + $east_width}] $site_width]
foreach {column width height regions} [list west $west_width $lane_height {west sum_input sum_bus} \
    east $east_width $lane_height {result_register} registers $registers_width $band_height {registers}] {
  set area [tcl::mathop::+ {*}[lmap region $regions {dict get $region_area $region}]]
  puts [format "floorplan: %s %.2f x %.2f um, cells at %.1f%% fill" $column $width $height \
    [expr {100 * $area / ($width * $height)}]]
}
set lane_row_height [snap_up [expr {$lane_height + $halo}] $row_height]
set core_height [expr {$lane_row_height + $band_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# lane row
# Every lane has the same orientation, so a bus pin has one height on both edges of every lane.
set lane_x [expr {$margin + $west_width + $halo}]
set lane_y $margin_y
foreach lane $lanes {
  $lane setOrient R0
  $lane setLocation [expr {round($lane_x * $dbu)}] [expr {round($lane_y * $dbu)}]
  $lane setPlacementStatus FIRM
  set lane_x [expr {$lane_x + $lane_width + $channel}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# regions
set core_top [expr {$margin_y + $core_height}]
set lane_row_top [expr {$margin_y + $lane_row_height}]

# Each station region takes half the west column, or the whole east column, and is as tall as
# 45% fill of its cells needs, in whole rows, centred on the pin band that it serves and kept
# inside the lane row, or moved to the foot of the column where that leaves less than half its
# height below it. Port buffers, clock buffers and hold cells join a station after synthesis:
# each sum input gets a delay cell for hold, since its register now stands at its port. At 75%
# the legalizer could not place the bus register after the tree, and at 55% the input register
# (DPL-0016). The two sum-bus stations share one height, so the rest of the column above them
# is one rectangle.
proc pin_band {inst pattern} {
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin] / double($::dbu))}]
      set high [expr {max($high, [$box yMax] / double($::dbu))}]
    }
  }
  return [list $low $high]
}
proc station_box {x0 x1 area low high bottom top} {
  set height [snap_up [expr {$area / 0.45 / ($x1 - $x0)}] $::row_height]
  set y0 [expr {($low + $high - $height) / 2.0}]
  set y0 [expr {$bottom + $::row_height * floor(($y0 - $bottom) / $::row_height)}]
  if {$y0 - $bottom < $height / 2.0} {
    set y0 $bottom
  }
  set y0 [expr {min($y0, $top - $height)}]
  return [list $x0 $y0 $x1 [expr {$y0 + $height}]]
}
set lane0 [lindex $lanes 0]
set lane3 [lindex $lanes 3]
set station_width [expr {$site_width * floor($west_width / 2.0 / $site_width)}]
set west_x1 [expr {$margin + $west_width}]
lassign [pin_band $lane0 sin_*] sum_low sum_high
set sum_area [expr {max([dict get $region_area sum_input], [dict get $region_area sum_bus])}]
set sum_input_box [station_box $margin [expr {$margin + $station_width}] $sum_area $sum_low $sum_high $margin_y $lane_row_top]
set sum_bus_box [station_box [expr {$west_x1 - $station_width}] $west_x1 $sum_area $sum_low $sum_high $margin_y $lane_row_top]
set east_x0 [expr {$margin + $core_width - $east_width}]
set east_x1 [expr {$margin + $core_width}]
lassign [pin_band $lane3 rout_*] result_low result_high
set result_box [station_box $east_x0 $east_x1 [dict get $region_area result_register] $result_low $result_high \
  $margin_y $lane_row_top]
if {[lindex $sum_input_box 1] != $margin_y} {
  error "the sum-bus stations do not start at the foot of the west column"
}
puts [format "sum bands: ports and sin pins %.2f to %.2f um, stations up to %.2f um" $sum_low $sum_high \
  [lindex $sum_bus_box 3]]
puts [format "result band: rout pins %.2f to %.2f um, station %.2f to %.2f um" $result_low $result_high \
  [lindex $result_box 1] [lindex $result_box 3]]

set region_boxes [dict create \
  sum_input $sum_input_box \
  sum_bus $sum_bus_box \
  west [list $margin [lindex $sum_bus_box 3] $west_x1 $lane_row_top] \
  result_register $result_box \
  east [list $east_x0 [lindex $result_box 3] $east_x1 $lane_row_top] \
  registers [list [expr {$margin + $core_width - $registers_width}] $lane_row_top [expr {$margin + $core_width}] $core_top] \
  north [list $margin $lane_row_top [expr {$margin + $core_width - $registers_width}] $core_top]]

# The east column above the result register holds no cell of the netlist, only the record's
# repeaters that repair adds. Its region has no group, since an empty group stopped the global
# placer (GPL-0304), so the placers treat its rows as free, and it stands in the database as the
# record of the floorplan. The rows below the result register belong to no region.

# cells of bse_top itself
# These are ties on lane inputs, and each joins the region nearest to the lane pin it drives.
proc nearest_region {boxes x y} {
  set best ""
  set best_distance inf
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot(max(0, max($x0 - $x, $x - $x1)), max(0, max($y0 - $y, $y - $y1)))}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}
foreach inst [$block getInsts] {
  set top_module [lindex [split [$inst getName] /] 0]
  if {[$inst getMaster] eq $lane_master || $top_module in [concat {*}[dict values $region_modules]]} {
    continue
  }
  set region north
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getInst] getMaster] eq $lane_master} {
        set box [$load getBBox]
        set region [nearest_region $region_boxes [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
    }
  }
  dict lappend region_insts $region $inst
  dict set region_area $region [expr {[dict get $region_area $region] + [master_area [[$inst getMaster] getName]]}]
}

dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  if {[llength [dict get $region_insts $name]]} {
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $region_insts $name] {
      $group addInst $inst
    }
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "region %-9s %8.2f x %7.2f um, %7d cells, %9.0f um2, fill %.3f" $name \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] [llength [dict get $region_insts $name]] \
    [dict get $region_area $name] [expr {[dict get $region_area $name] / $area}]]
}
puts [format "die %.2f x %.2f um, lane %.2f x %.2f um" $die_width $die_height $lane_width $lane_height]

# west and east pins
# A bus port stands at the height of the lane pin that carries the same field, so the sum bus
# and the result chain run straight from the port through the column into the lane row.
proc pin_center_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set lane0 [lindex $lanes 0]
set lane3 [lindex $lanes 3]
set bus_pitch 0.84

set west_pins [dict create sum_valid [pin_center_y $lane0 sin_valid] sum_epoch [pin_center_y $lane0 sin_mark]]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set west_pins "sum_beat\[$bit\]" [pin_center_y $lane0 "sin_beat\[$bit\]"]
}
for {set bit 0} {$bit < 128} {incr bit} {
  dict set west_pins "sum_data\[$bit\]" [pin_center_y $lane0 "sin_data\[$bit\]"]
}
dict for {pin y} $west_pins {
  place_pin -pin_name $pin -layer Metal5 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
}

set result_heights {}
set east_pins [dict create res_valid [pin_center_y $lane3 rout_valid]]
for {set bit 0} {$bit < 64} {incr bit} {
  dict set east_pins "res_data\[$bit\]" [pin_center_y $lane3 "rout_data\[$bit\]"]
}
set result_top [tcl::mathfunc::max {*}[dict values $east_pins]]
dict set east_pins res_last [expr {$result_top + $bus_pitch}]
dict for {pin y} $east_pins {
  place_pin -pin_name $pin -layer Metal5 -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
}

# north pins
# Each lane's chain ports stand above that lane's own scan pins. The AHB-Lite slave stands over
# the register file, and the core clock, reset, test pins and the top's own chains at the middle
# of the band, where the clock root is.
proc pin_center_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set north_pitch 1.92
set north_pins {}
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  for {set bit 0} {$bit < 4} {incr bit} {
    set port [expr {4 + 4 * $index + $bit}]
    dict set north_pins "scan_in\[$port\]" [pin_center_x $lane "scan_in\[$bit\]"]
    dict set north_pins "scan_out\[$port\]" [pin_center_x $lane "scan_out\[$bit\]"]
  }
}
proc pin_group {center names} {
  set x [expr {$center - [llength $names] * $::north_pitch / 2.0}]
  foreach name $names {
    dict set ::north_pins $name $x
    set x [expr {$x + $::north_pitch}]
  }
}
set middle {clk rst_n test_mode scan_en}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend middle "scan_in\[$bit\]" "scan_out\[$bit\]"
}
pin_group [expr {$die_width / 2.0}] $middle
set ahb {hclk}
foreach port [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}] {
  lappend ahb [get_full_name $port]
}
lassign [dict get $region_boxes registers] x0 y0 x1 y1
pin_group [expr {($x0 + $x1) / 2.0}] $ahb
dict for {pin x} $north_pins {
  place_pin -pin_name $pin -layer Metal4 -location [list [snap_up [expr {$x - 0.24}] 0.48] $die_height] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND}} {
    error "port [$term getName] has no place"
  }
}

write_db $::env(TOP_BUILD)/2_floorplan.odb
