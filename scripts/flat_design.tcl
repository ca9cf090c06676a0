source [file join [file dirname [info script]] common.tcl]

# standard cells and the SRAMs inside the lanes, never the lane's own Liberty
proc read_flat_libraries {corner} {
  # the kit's SRAM views name the fast corner at -55 C, the cells at -40 C
  set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty [stdcell_liberty $corner]
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [require_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram.lib]
  }
}

# Both levels flat: the top's netlist and parasitics, and the lane's own under each of its
# instances. Returns the lane instance names, sorted.
proc read_flat_design {corner} {
  read_verilog [require_file $::env(FLAT_LANE_NETLIST)]
  read_verilog [require_file $::env(FLAT_TOP_NETLIST)]
  link_design bse_top

  # parasitics of both levels, in files named by the full corner
  set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_spef [require_file [string map [list CORNER $corner_name] $::env(FLAT_TOP_SPEF)]]
  set lanes [get_cells -filter "ref_name == bse_lane"]
  if {[llength $lanes] != 4} {
    error "expected four bse_lane instances, found [llength $lanes]"
  }
  set names {}
  foreach lane $lanes {
    lappend names [get_full_name $lane]
    read_spef -path [get_full_name $lane] [require_file [string map [list CORNER $corner_name] $::env(FLAT_LANE_SPEF)]]
  }
  return [lsort $names]
}
