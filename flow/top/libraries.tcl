foreach variable {PLATFORM_DIR LANE_VIEWS TOP_SDC} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}

set platform_lib $::env(PLATFORM_DIR)/lib
set lane_views $::env(LANE_VIEWS)

define_corners slow fast

foreach {corner stdcell} {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} {
  foreach file [list $platform_lib/$stdcell.lib $lane_views/bse_lane_$corner.lib] {
    if {![file exists $file]} {
      error "missing Liberty view $file"
    }
    read_liberty -corner $corner $file
  }
}

proc read_top_sdc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(TOP_SDC)
}
