source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
define_corners slow fast
read_corner_libraries slow 1
read_corner_libraries fast 1
read_db $build/6_1_cts.odb
set ::clock_tree_built 1
read_sdc_strictly constraints/bse_lane.func.sdc
source flow/common/timing_setup.tcl
unset_case_analysis [get_ports scan_en]
file mkdir $build/reports

# Metal2 carries most pin escapes, so it is derated most. This halved detailed routing
# against a flat 0.2 on blocks of this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route, which fails on overflow
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1 -setup_margin 0.05 -max_buffer_percent 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Plain fill goes in before detailed routing, where it routes clean. Decap cells
# break M1.b next to some cells, so none is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# diodes for what the router left, in room made by lifting the fill
if {[check_antennas]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna.rpt

require_supplies
report_design_area
write_db $build/6_2_route.odb
