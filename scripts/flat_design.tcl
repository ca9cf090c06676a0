source [file join [file dirname [info script]] common.tcl]

# standard cells and the SRAMs inside the lanes, never the lane's own Liberty
proc read_flat_libraries {corner} {
  # the kit's SRAM views name the fast corner at -55 C, the cells at -40 C
  set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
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
  return [read_flat_parasitics $corner]
}

# parasitics of both levels, in files named by the full corner
proc read_flat_parasitics {corner} {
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

# Every port of the top but the two clocks, with the clock that the SDC times it against. The
# test_mode and scan_en ports are constant in both modes.
proc port_groups {} {
  set core_chains {}
  foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    lappend core_chains "scan_in\[$chain\]"
  }
  set core_chain_outputs [string map {scan_in scan_out} $core_chains]
  return [list \
    sum clk input {sum_*} \
    ahb_in hclk input {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} \
    reset clk input {rst_n} \
    test clk input {test_mode scan_en} \
    scan_in clk input $core_chains \
    scan_in hclk input {scan_in[3]} \
    res clk output {res_*} \
    hrdata hclk output {hrdata*} \
    ahb_status hclk output {hreadyout hresp} \
    scan_out clk output $core_chain_outputs \
    scan_out hclk output {scan_out[3]}]
}

# Clocks and port budgets of 0 at the clock port's edge, without uncertainty, so that each
# port's slack gives its own figure. Fails unless every port but the clocks is in exactly one
# group.
proc constrain_port_figures {{mode func}} {
  global period
  if {$mode ni {func shift}} {
    error "mode must be func or shift, not '$mode'"
  }

  # periods of clk and hclk, and the value of test_mode and scan_en
  lassign [dict get {func {9.775 20.0 0} shift {40.0 40.0 1}} $mode] period(clk) period(hclk) test_value
  create_clock -name clk -period $period(clk) [get_ports clk]
  create_clock -name hclk -period $period(hclk) [get_ports hclk]
  # In shift mode this also cuts rst_n from the hclk clears and hresetn from the clk clears.
  # The SDC bounds those paths by a max delay with the clocks held, which no port arc can carry.
  set_clock_groups -asynchronous -group clk -group hclk
  set_propagated_clock [all_clocks]
  set_case_analysis $test_value [get_ports {scan_en test_mode}]

  set grouped {}
  foreach {group clock direction patterns} [port_groups] {
    set ports [get_ports $patterns]
    if {[llength $ports] != [llength $patterns] && [string first * $patterns] < 0} {
      error "port group $group: [llength $ports] ports for [llength $patterns] names"
    }
    foreach port $ports {
      if {[get_property $port direction] ne $direction} {
        error "port [get_full_name $port] of group $group is not an $direction"
      }
      lappend grouped [get_full_name $port]
    }
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max 0.0 $ports
      set_input_delay -clock $clock -min 0.0 $ports
    } else {
      set_output_delay -clock $clock -max 0.0 $ports
      set_output_delay -clock $clock -min 0.0 $ports
    }
  }
  set names {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni {clk hclk}} { lappend names [get_full_name $port] }
  }
  set names [lsort $names]
  if {[lsort $grouped] ne $names} {
    set missing {}
    foreach name $names {
      if {$name ni $grouped} { lappend missing $name }
    }
    set twice {}
    foreach name [lsort -unique $grouped] {
      if {[llength [lsearch -all -exact $grouped $name]] > 1} { lappend twice $name }
    }
    error "port groups do not cover every port once: missing [lrange $missing 0 7], twice [lrange $twice 0 7]"
  }
}
