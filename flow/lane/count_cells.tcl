source flow/common/libraries.tcl
source flow/common/stage.tcl
read_corner_libraries slow
read_db $synth_odb

set block [ord::get_db_block]
set all_cells 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    incr all_cells
  }
}

# only ABC's buffers are left at this point, so every buffer goes
remove_buffers
set logic_cells 0
set logic_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr logic_cells
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "cells %d without ABC buffers %d macros %d standard-cell area %.0f um2" \
  $all_cells $logic_cells $macros $logic_area]
report_design_area
