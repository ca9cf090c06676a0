source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
read_corner_libraries slow
read_db $build/6_3_eco.odb
set ::clock_tree_built 1
read_sdc_strictly constraints/bse_lane.func.sdc
source flow/common/timing_setup.tcl

check_placement -verbose
require_supplies
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { error "[llength $open_nets] nets without wires, first [lindex $open_nets 0]" }

# the database and DEF are written before any extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
write_sdc $build/6_final.sdc
report_design_area
