source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
read_corner_libraries slow
read_db $build/5_1_global_place.odb
read_sdc_strictly constraints/bse_lane.func.sdc
source flow/common/timing_setup.tcl

# Leave scan_en free here, so that its tree is buffered and shift paths get hold repair.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
require_constrained
require_supplies
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $build/5_2_detail_place.odb
