source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(TOP_BUILD)/6_3_eco.odb
set ::clock_tree_built 1
read_top_sdc
check_placement -verbose

set block [ord::get_db_block]
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets without wires, first [lindex $open_nets 0]"
}

# database and DEF before any extraction, which drops the router's patches
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
write_verilog -remove_cells $fill_cells $::env(TOP_BUILD)/6_final.v
report_design_area
