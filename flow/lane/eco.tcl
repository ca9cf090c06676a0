source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
define_corners slow fast
read_corner_libraries slow 1
read_corner_libraries fast 1
set input [expr {[info exists ::env(LANE_ECO_INPUT)] ? $::env(LANE_ECO_INPUT) : "$build/6_2_route.odb"}]
set output [expr {[info exists ::env(LANE_ECO_OUTPUT)] ? $::env(LANE_ECO_OUTPUT) : "$build/6_3_eco.odb"}]
read_db $input
set ::clock_tree_built 1
read_sdc_strictly constraints/bse_lane.func.sdc
source flow/common/timing_setup.tcl
unset_case_analysis [get_ports scan_en]
file mkdir $build/reports

# Parasitics from the routed wires as sign-off extracts them: the technology LEF's cut
# resistances, and each corner's capacitance scaled from the extracted values
source flow/common/extraction.tcl
proc extract_corners {} {
  global build capacitance_scale
  extract_routed
  foreach corner {slow fast} {
    scale_capacitance [dict get $capacitance_scale $corner]
    write_spef $build/reports/eco_$corner.spef
  }
}
# The constraints take their port delays from the register nearest the mean clock arrival,
# which depends on the parasitics, so they are read again once the SPEF is in, as sign-off
# reads them.
proc read_corners {} {
  global build
  foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/eco_$corner.spef
  }
  read_sdc_strictly constraints/bse_lane.func.sdc
  unset_case_analysis [get_ports scan_en]
}

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count crashes once extract_parasitics has run in the session
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
  puts [format "eco check: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0}]
}

# Extraction rewrites the router's patches, and the detailed router then stops on
# non-orthogonal wires (DRT-1010). It runs in a session of its own, and the repair
# session reads its SPEF.
if {$::env(LANE_ECO_STEP) eq "extract"} {
  extract_corners
  exit
}
read_corners

# port registers still ahead of their clock
# The tree balances them to 0.25 ns of the mean of all registers with placement parasitics.
# Sign-off allows 0.5 ns, and a register that the routed tree leaves more than 0.4 ns ahead gets
# a delay cell in front of its clock pin.
source flow/common/port_registers.tcl
set early_registers [early_port_registers {clk 0.4} slow all]

if {![violations] && ![llength $early_registers]} {
  puts "eco: nothing to repair, the routed database is kept"
  write_db $output
  puts "eco result: clean"
  exit
}

# A round: resize and buffer with only the new and resized cells free to move, then
# reroute the nets whose pins changed.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# A driver whose only wire crosses a window SRAM cannot be buffered, since the SRAM has no
# rows. Each driver over its capacitance limit on the extracted wires is resized instead.
proc upsize_capacitance_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -verbose
  set text [sta::redirect_string_end]
  set resized 0
  foreach {line pin} [regexp -all -inline -line {^Pin (\S+) } $text] {
    set inst [get_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_(\d+)$} $master -> function strength]} {
      continue
    }
    foreach larger {2 4 8} {
      if {$larger > $strength && [get_lib_cells -quiet */${function}_$larger] ne ""} {
        replace_cell $inst ${function}_$larger
        puts "eco: $pin driver resized from $master to ${function}_$larger"
        incr resized
        break
      }
    }
  }
  return $resized
}
upsize_capacitance_drivers

# A slow input on the extracted wires is mended at its net's driver: a larger size of the same
# function, or else a buffer beside the driver that takes over the whole net.
proc mend_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  set text [sta::redirect_string_end]
  set mended {}
  foreach {line pin} [regexp -all -inline -line {^Pin (\S+) } $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $mended $name]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict set mended $name 1
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set resized 0
    if {[regexp {^(.*)_(\d+)$} $master -> function strength]} {
      foreach larger {2 4 8} {
        if {$larger > $strength && [get_lib_cells -quiet */${function}_$larger] ne ""} {
          replace_cell $inst ${function}_$larger
          puts "eco: $pin slew, driver [get_full_name $inst] resized from $master to ${function}_$larger"
          set resized 1
          break
        }
      }
    }
    if {!$resized} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set location [[sta::sta_to_db_inst $inst] getLocation]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net
      puts "eco: $pin slew, buffer beside [get_full_name $inst] ($master)"
    }
  }
  return [dict size $mended]
}

# global routing as in the route stage, with TopMetal1 present but empty, so that
# Metal5 over the SRAMs keeps its tracks
proc guides_to_metal5 {} {
  global build
  set file $build/reports/eco.guide
  write_guides $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set moved [regsub -all -line {TopMetal1$} $text Metal5 text]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  read_guides $file
  puts "eco: guides moved from TopMetal1 to Metal5: $moved"
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

remove_fillers
global_route -start_incremental

# Slew buffers go in after the incremental route has started as well. Inserted before it, the
# buffer's new net to an SRAM address pin got no guides and stayed without wires.
mend_slew_drivers

# delay cells too, so that their new nets get guides
set dbu [$block getDbUnitsPerMicron]
foreach pin $early_registers {
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name port_skew_delay -net_name port_skew_delay_net
}
# The estimate from global routing reads up to 20% under the extracted load on the long
# nets from the first channel to the rotator's registers, so the limits get that margin.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -hold -hold_margin 0.08 -setup_margin 0.02 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}

# A port buffer that the ECO resized is legalized too, because its larger master can overlap
# its neighbour. It stays FIRM afterwards, as the bus placement left it.
set firm {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $changed] cells added or resized"

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

guides_to_metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
source flow/common/antenna_margin.tcl
for {set round 0} {$round < 3} {incr round} {
  set pins [antenna_pins_near_limit 0.9]
  if {![llength $pins]} {
    break
  }
  add_pin_diodes $pins eco$::env(LANE_ECO_ROUND)_antenna_$round legalize_new_diodes
  guides_to_metal5
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/eco_antenna.rpt

require_supplies
write_db $output
extract_corners
read_corners
set left [violations]
set early_left [llength [early_port_registers {clk 0.4} slow all]]
puts "eco result: [expr {$left || $early_left ? "violations left" : "clean"}]"
