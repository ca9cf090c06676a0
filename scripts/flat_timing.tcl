# Run in sta, one session for each mode and corner, as sign-off times each level.
source [file join [file dirname [info script]] flat_design.tcl]
require_env {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_REPORT PLATFORM_DIR PDK_ROOT}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc run {} {
  global mode corner

  read_flat_libraries $corner
  read_flat_design $corner

  set ::clock_tree_built 1
  read_sdc [require_file constraints/bse_top.$mode.sdc]
  set_propagated_clock [all_clocks]

  # Every net that a pin loads must carry parasitics, or the run stands for nothing.
  set annotation [unannotated_drivers]
  set unannotated [llength [dict get $annotation loaded]]
  set unloaded [llength [dict get $annotation unloaded]]
  if {$unannotated + $unloaded} {
    foreach name [dict get $annotation loaded] {
      puts "no parasitics: $name"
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
