source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $::env(TOP_BUILD)/6_1_cts.odb

# regions released
# Every cell has its place by now. A buffer that repair adds below joins no group, and the
# legalizer inside repair keeps such a cell off every region's rows, so with all rows in regions
# it stopped (DPL-0036) on every try and left its buffers over the lanes. The groups are
# dissolved and the regions kept as the floorplan's record, so each new cell is legalized at
# the free site nearest to where repair put it on its net. The stations keep theirs: without a
# group, a resized register of the bus register was legalized into the input register's half.
foreach group [[ord::get_db_block] getGroups] {
  if {[$group getName] ni {sum_input sum_bus result_register}} {
    odb::dbGroup_destroy $group
  }
}
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# diodes behind the lane outputs
# A lane output's driver joins the pin only on the pin's own layer (Metal4 or Metal5), so a top
# gate on its net sees the driver's diffusion only once that layer is made, and the lower
# layers of the top's wire charge the gate alone. The router's checker counts the diffusion
# that the lane LEF gives the pin on every layer, with or without a LAYER on it, and passes
# these nets, while the kit's deck made stricter read ratios up to 1161 on them. Each top gate
# that a lane output drives therefore gets a diode of its own. Channel nets join two lane pins
# on Metal5 alone and need none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set lane_output_diodes 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock] || ![$load isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master lane_output_antenna_$lane_output_diodes]
      [$diode findITerm A] connect $net
      set box [$load getBBox]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr lane_output_diodes
    }
  }
}
puts "lane output diodes: $lane_output_diodes"
adopt_new_cells
global_connect
detailed_placement -max_displacement {3000 1000}

# global route
# Metal2 carries most pin escapes, so it is derated most. The lane's 0.65 and 0.5 on Metal2
# and Metal3 left 550 gcells of overflow at the foot of the west column, where the sum bus
# enters and leaves the normalizers, and 0.4 and 0.3 left none. With the input and bus registers
# at the foot, the normalizers' 256 inputs and outputs run up the column, and about 365 nets
# cross it from y = 350 to 650 um against 368 vertical tracks at 0.4 and 0.15: routing needed 33
# rounds and took normalizer nets around lane 0 for up to 7 mm. Metal2 at 0.3 and Metal4 at 0
# give the column 432 tracks, and routing ends in three rounds. The vertical layers carry the
# column, so Metal3 and Metal5 stay as they were.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair on global-route parasitics
# A buffer that the repair adds here joins no region, and the incremental route's legalizer
# cannot place it, so the second pass only sizes. The eight-strongest list's worst path
# (+0.034 ns at sign-off) ran through a one-strength buffer on the 1 mm wire from the result
# register up to the band, which the first pass's margin of 0.05 ns left alone.
global_route -start_incremental
# Buffers that repair_design puts on a long wire join no region either, and its parasitic update
# stopped the same way (DPL-0036) and left the parasitics inconsistent (EST-0104). The new cells
# then join their regions, the repair finishes on placement parasitics, and the incremental
# route ends and starts again, so that hold repair below works on global-route parasitics. Hold
# repair's own stops are mended the same way.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "design repair: its own legalization failed (DPL-0036), the new cells join their regions"
  adopt_new_cells
  detailed_placement -max_displacement {3000 1000}
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  adopt_new_cells
  detailed_placement -max_displacement {3000 1000}
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
# When hold repair needs a second pass it legalizes its buffers itself, and since they join no
# region the legalizer stops (DPL-0036) with the buffers inserted. They then join their
# nearest regions and are legalized here, and the repair runs again, up to four times.
for {set try 0} {$try < 4} {incr try} {
  if {![catch {repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1 -max_buffer_percent 10} message]} {
    break
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "hold repair try $try: its own legalization failed (DPL-0036), the new cells join their regions"
  adopt_new_cells
  detailed_placement -max_displacement {3000 1000}
  estimate_parasitics -placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_gate_cloning -skip_buffer_removal
adopt_new_cells
detailed_placement -max_displacement {3000 1000}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas
# The lane abstract gives the gate area behind each lane input and the driver's diffusion
# behind each output, so the repair judges the nets that cross a lane edge as well. Diodes join
# no region, and a second round inside repair_antennas cannot legalize the first
# round's diodes, so each round is one iteration and its diodes join their nearest region.
# With a margin of 10% the routed nets still broke the rule on 12 nets (ratios up to 507
# against 200), so the margin is 30%, and the rounds after routing mend the rest.
# repair_antennas legalizes its own diodes, and group-less diodes by a lane pin can find no
# row (DPL-0036); they are left where it put them and join their regions below.
for {set round 0} {$round < 3} {incr round} {
  if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "antenna round $round: the repair's own legalization failed, its diodes join their regions"
  }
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

source [file join [file dirname [info script]] antennas.tcl]
for {set round 0} {$round < 3} {incr round} {
  set pins [antenna_pins_near_limit 0.9]
  if {![llength $pins]} {
    break
  }
  remove_fillers
  antenna_diode_round $pins route_antenna_$round
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

report_design_area
write_db $::env(TOP_BUILD)/6_2_route.odb
