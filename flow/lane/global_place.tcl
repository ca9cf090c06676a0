source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
read_corner_libraries slow
read_db $build/4_pdn.odb
read_sdc_strictly constraints/bse_lane.func.sdc
source flow/common/timing_setup.tcl

# Leave scan_en free here, so that its tree is buffered and shift paths get hold repair.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# outputs leave through the driver that the neighbour's budget assumes
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4

source flow/lane/capture_place.tcl
source flow/lane/bus_place.tcl

# Cells fill a third of the free core. A target density of 0.60 keeps the logic
# compact instead of spreading it over the whole lane.
global_placement -timing_driven -density $::env(LANE_PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
require_constrained
require_supplies
report_worst_slack -max
report_tns
write_db $build/5_1_global_place.odb
