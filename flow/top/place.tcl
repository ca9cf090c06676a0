source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $::env(TOP_BUILD)/4_pdn.odb
read_top_sdc
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15

# global placement
# The regions are sized for 52% fill. A target of 0.65 left 0.52 ns of setup after the tree,
# against 0.15 ns at 0.8.
global_placement -density 0.65 -pad_left 1 -pad_right 1

# port buffers and electrical repair
# A second round mends the nets whose repeaters the legalizer moved off the lanes.
estimate_parasitics -placement
buffer_ports -inputs -outputs
place_port_buffers
repair_design -slew_margin 20 -cap_margin 20
adopt_new_cells
detailed_placement -max_displacement {3000 1000}

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
adopt_new_cells
detailed_placement -max_displacement {3000 1000}

# setup repair at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.1
adopt_new_cells
detailed_placement -max_displacement {3000 1000}

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/5_place_wns.rpt
report_tns -digits 3 >> $reports/5_place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/5_place_wns.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow > $reports/5_place_setup.rpt

# named paths
# The paths that the bus plan expects to bind at the top, worst first within each.
set named $reports/5_place_named.rpt
file delete $named
report_checks -path_delay max -from [get_cells u_sum_in/*] -to [get_pins u_lane0/sin_*] \
  -format full -fields {slew cap fanout} -digits 3 -corner slow >> $named
report_checks -path_delay max -to [get_pins u_lane3/cfg_*] \
  -format full -fields {slew cap fanout} -digits 3 -corner slow >> $named
report_checks -path_delay max -through [get_pins u_lane3/rout_*] \
  -format full -fields {slew cap fanout} -digits 3 -corner slow >> $named
report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks clk] \
  -format full -fields {slew cap fanout} -digits 3 -corner slow >> $named
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks hclk] \
  -format full -fields {slew cap fanout} -digits 3 -corner slow >> $named
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end -slack_max 0 -corner slow > $reports/5_place_violations.rpt

write_db $::env(TOP_BUILD)/5_place.odb
