source flow/common/libraries.tcl
source flow/common/stage.tcl
set corner $::env(LANE_CORNER)
set source_odb $::env(LANE_ABSTRACT_SOURCE)
read_corner_libraries $corner
read_db $source_odb

# no driving cell here, or every arc carries the clock port's driver
read_sdc flow/lane/abstract.sdc
source flow/common/timing_setup.tcl
estimate_parasitics -placement

file mkdir $build/abstract
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/bse_lane.lef
}
write_timing_model -library_name bse_lane_$corner $build/abstract/bse_lane_$corner.lib
