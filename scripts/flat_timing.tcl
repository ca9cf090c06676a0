# Run in sta, one session for each mode and corner, as sign-off times each level.
foreach variable {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_REPORT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc require_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
}

proc run {} {
  global mode corner

  # libraries: standard cells and the SRAMs inside the lanes, never the lane's own Liberty
  set stdcell [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty [require_file $::env(PLATFORM_DIR)/lib/$stdcell.lib]
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [require_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram.lib]
  }

  read_verilog [require_file $::env(FLAT_LANE_NETLIST)]
  read_verilog [require_file $::env(FLAT_TOP_NETLIST)]
  link_design bse_top

  # parasitics of both levels, in files named by the full corner
  set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_spef [require_file [string map [list CORNER $corner_name] $::env(FLAT_TOP_SPEF)]]
  set lanes [get_cells -filter "ref_name == bse_lane"]
  if {[llength $lanes] != 4} {
    error "expected four bse_lane instances, found [llength $lanes]"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [require_file [string map [list CORNER $corner_name] $::env(FLAT_LANE_SPEF)]]
  }

  set ::clock_tree_built 1
  read_sdc [require_file constraints/bse_top.$mode.sdc]
  set_propagated_clock [all_clocks]

  # Every net that a pin loads must carry parasitics, or the run stands for nothing.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    error "unparsed parasitic annotation report"
  }
  incr unannotated $partial

  # A driver counts only where its net has a load: dummy clock loads, unread SRAM outputs and
  # unread input ports have no net to annotate.
  if {$unannotated} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set unannotated 0
    set unloaded 0
    foreach line [split $listing \n] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set object [get_pins -quiet $name]
      if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        error "unparsed driver $name"
      }
      set loads {}
      if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      }
      if {[llength $loads]} {
        puts "no parasitics: $name"
        incr unannotated
      } else {
        incr unloaded
      }
    }
    puts "drivers without a loaded net, not counted: $unloaded"
  }

  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -loops
  set unconstrained [string trim [sta::redirect_string_end]]

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

  set report $::env(FLAT_REPORT)
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_parasitic_annotation >> $report

  puts [format "flat %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d drivers without parasitics" \
    $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
  set failed 0
  if {$unannotated > 0} {
    puts "FAIL $unannotated drivers have no or partial parasitics"
    set failed 1
  }
  if {$unconstrained ne ""} {
    puts $unconstrained
    puts "FAIL check_setup is not clean"
    set failed 1
  }
  if {$setup < 0 || $hold < 0} {
    puts "FAIL negative slack"
    set failed 1
  }
  return $failed
}

if {[catch {run} failed]} {
  puts "FAIL $failed"
  exit 1
}
if {$failed} {
  exit 1
}
puts "PASS flat $mode $corner"
exit 0
