source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $::env(TOP_BUILD)/6_1_cts.odb
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# antenna diodes at the lane boundary
# The lane abstract carries no antenna areas, so the router cannot see the gates behind a lane
# input or the wire that a lane output adds to a top gate. A diode goes beside every lane input
# that a top cell or port drives, and beside every top gate that a lane drives. Channel nets are
# left alone, because both ends are lane pins on Metal5 and the driver joins the wire on that layer.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net location} {
  set diode [odb::dbInst_create $::block $::diode_master "lane_antenna_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  incr ::diodes
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set top_pins {}
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend top_pins $other
      }
    }
    if {[$iterm isInputSignal] && ([llength $top_pins] || [llength [$net getBTerms]])} {
      add_diode $net [pin_location $iterm]
    }
    if {[$iterm isOutputSignal]} {
      foreach load $top_pins {
        if {[$load isInputSignal]} {
          add_diode $net [pin_location $load]
        }
      }
    }
  }
}
puts "lane antenna diodes: $diodes"
adopt_new_cells
global_connect
detailed_placement -max_displacement {3000 1000}

# global route
# Metal2 carries most pin escapes, so it is derated most. The lane's 0.65 and 0.5 on Metal2
# and Metal3 left 550 gcells of overflow at the foot of the west column, where the sum bus
# enters and leaves the normalizers, and 0.4 and 0.3 left none.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1 -max_buffer_percent 10
adopt_new_cells
detailed_placement -max_displacement {3000 1000}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas of the top's own nets
# Diodes join no region, and a second round inside repair_antennas cannot legalize the first
# round's diodes, so each round is one iteration and its diodes join their nearest region.
for {set round 0} {$round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  adopt_new_cells
  detailed_placement -max_displacement {3000 1000}
}
check_placement -verbose

# Plain fill goes in before detailed routing, where it routes clean. Decap cells break M1.b
# next to some cells, so none is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  save_placement
  repair_antennas sg13g2_antennanp -iterations 1
  legalize_changed_cells
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

report_design_area
write_db $::env(TOP_BUILD)/6_2_route.odb
