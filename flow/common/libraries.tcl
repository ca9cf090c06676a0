set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# the kit's SRAM views name the fast corner at -55 C, the cells at -40 C
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p20V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}

proc read_corner_libraries {corner {name_corner 0}} {
  global platform_dir sram_dir lane_srams corner_suffix
  lassign $corner_suffix($corner) cell_suffix sram_suffix
  set files [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach sram $lane_srams {
    lappend files $sram_dir/lib/${sram}_$sram_suffix.lib
  }
  foreach file $files {
    if {![file exists $file]} { error "missing Liberty file $file" }
    if {$name_corner} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}
