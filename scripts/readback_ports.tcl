# Run in sta, one session for each side (liberty or flat), mode and corner.
source [file join [file dirname [info script]] flat_design.tcl]
require_env {READBACK_SIDE READBACK_CORNER READBACK_OUTPUT PLATFORM_DIR PDK_ROOT}
set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]

# The early view serves hold and the late one setup. One file named for both is read once.
proc load_liberty {} {
  global corner mode
  require_env {READBACK_EARLY_LIB READBACK_LATE_LIB READBACK_WORK}
  set early [require_file [string map [list CORNER $corner] $::env(READBACK_EARLY_LIB)]]
  set late [require_file [string map [list CORNER $corner] $::env(READBACK_LATE_LIB)]]
  read_liberty [stdcell_liberty $corner]
  if {[file normalize $early] eq [file normalize $late]} {
    read_liberty $late
    puts "note: liberty $mode $corner: $late for setup and hold"
  } else {
    read_liberty -max $late
    read_liberty -min $early
    puts "note: liberty $mode $corner: $late for setup, $early for hold"
  }

  # Views of the other mode fail here, because the two modes differ at rst_n.
  foreach library [get_libs bse_top_*] {
    set name [get_name $library]
    if {([string match bse_top_shift_* $name] ? "shift" : "func") ne $mode} {
      error "library $name is not a $mode view"
    }
  }
  read_verilog [require_file $::env(READBACK_WORK)/bse_top_readback.v]
  link_design bse_top_readback
}

proc run {} {
  global side corner mode period

  if {$side eq "liberty"} {
    load_liberty
  } elseif {$side eq "flat"} {
    read_flat_libraries $corner
    read_flat_design $corner
  } else {
    error "READBACK_SIDE must be liberty or flat"
  }

  # clocks and ports
  # Both sides get the same budgets of 0 at the clock port's edge. The flat side takes the
  # sign-off derates. The Liberty side takes them as a chip does, with the block's own arcs
  # at 1.0 because they already hold the derates.
  constrain_port_figures $mode
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  if {$side eq "liberty"} {
    set block [get_cells u_block]
    set_timing_derate -early -cell_delay 1.0 $block
    set_timing_derate -late -cell_delay 1.0 $block
  }
  if {!([info exists ::env(READBACK_IDEAL_CLOCK_PORT)] && $::env(READBACK_IDEAL_CLOCK_PORT))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk}} { lappend data_inputs $port }
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
  set_load 0.020 [all_outputs]
  sta::worst_slack_cmd max

  # Input: setup is the period less the slack, hold the negated hold slack. Output: clock to
  # output is the period less the slack (latest) and the hold slack (earliest).
  set output [open $::env(READBACK_OUTPUT) w]
  puts $output "# side $side corner $corner mode $mode"
  set counted 0
  foreach {group clock direction patterns} [port_groups] {
    foreach port [get_ports $patterns] {
      # A port with no path reads a slack of 0 in some sessions, so the path itself is asked for.
      set figures {}
      foreach delay {max min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
          set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack none
        }
        lappend figures $slack
      }
      lassign $figures late early
      if {$late ne "none"} { set late [format %.4f [expr {$period($clock) - $late}]] }
      if {$early ne "none"} {
        set early [format %.4f [expr {$direction eq "input" ? -$early : $early}]]
      }
      puts $output [join [list $group [get_full_name $port] $direction $late $early] \t]
      incr counted
    }
  }

  # mean clock arrival at the registers, the reference of the SDC's port budgets
  if {$side eq "flat"} {
    source [require_file /opt/signoff/sdc.tcl]
    foreach clock {clk hclk} {
      set mean [mean_clock_arrival $clock]
      puts $output [join [list latency $clock mean [format %.4f $mean]] \t]
      puts [format "note: %s %s %s: mean %s arrival at the registers %.3f ns" $side $mode $corner $clock $mean]
    }
  }
  close $output
  puts "PASS ports $side $mode $corner: $counted ports written to $::env(READBACK_OUTPUT)"
}

if {[catch {run} message]} {
  puts "FAIL $message"
  exit 1
}
exit 0
