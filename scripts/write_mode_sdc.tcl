# one mode's constraints as the timer holds them once the tree is built, with every port budget
# resolved to its reference pin, so that the hand-off SDC needs no script of this project
source flow/common/libraries.tcl
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
read_corner_libraries typ
if {$level eq "bse_top"} {
  read_liberty $::env(SDC_LANE_VIEWS)/bse_lane_typ.lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(SDC_OUTPUT)
puts "sdc: $level $mode written to $::env(SDC_OUTPUT)"
