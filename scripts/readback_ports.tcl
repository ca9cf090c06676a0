# Run in sta, one session for each side (liberty or flat) and corner, in functional mode.
source [file join [file dirname [info script]] flat_design.tcl]
require_env {READBACK_SIDE READBACK_CORNER READBACK_OUTPUT PLATFORM_DIR PDK_ROOT}
set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)

proc load_liberty {} {
  global corner
  set views $::env(READBACK_VIEWS)
  read_liberty [stdcell_liberty $corner]
  read_liberty [require_file $views/bse_top_$corner.lib]
  read_verilog [require_file $::env(READBACK_WORK)/bse_top_readback.v]
  link_design bse_top_readback
}

proc run {} {
  global side corner

  if {$side eq "liberty"} {
    load_liberty
  } elseif {$side eq "flat"} {
    read_flat_libraries $corner
    read_flat_design $corner
  } else {
    error "READBACK_SIDE must be liberty or flat"
  }

  # clocks and ports
  # Both sides get the same constraints, with budgets of 0 at the clock port's edge and no
  # uncertainty, so each slack gives the port's own figure. The flat side takes the sign-off
  # derates, and the Liberty side only when READBACK_DERATE asks for them.
  set period(clk) 9.775
  set period(hclk) 20.0
  create_clock -name clk -period $period(clk) [get_ports clk]
  create_clock -name hclk -period $period(hclk) [get_ports hclk]
  set_clock_groups -asynchronous -group clk -group hclk
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set derate [expr {$side eq "flat"}]
  if {[info exists ::env(READBACK_DERATE)]} {
    set derate $::env(READBACK_DERATE)
  }
  if {$derate} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
  }
  # The Liberty view's clock arcs were written with an ideal edge at the clock port, which
  # READBACK_IDEAL_CLOCK_PORT gives both sides.
  if {!([info exists ::env(READBACK_IDEAL_CLOCK_PORT)] && $::env(READBACK_IDEAL_CLOCK_PORT))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sum_* hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
  set_load 0.020 [all_outputs]

  set groups {
    sum {clk input {sum_*}}
    ahb_in {hclk input {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}}
    res {clk output {res_*}}
    hrdata {hclk output {hrdata*}}
    ahb_status {hclk output {hreadyout hresp}}
  }
  dict for {group settings} $groups {
    lassign $settings clock direction patterns
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max 0.0 [get_ports $patterns]
      set_input_delay -clock $clock -min 0.0 [get_ports $patterns]
    } else {
      set_output_delay -clock $clock -max 0.0 [get_ports $patterns]
      set_output_delay -clock $clock -min 0.0 [get_ports $patterns]
    }
  }
  sta::worst_slack_cmd max

  # Input: setup is the period less the slack, hold the negated hold slack. Output: clock to
  # output is the period less the slack (latest) and the hold slack (earliest).
  set output [open $::env(READBACK_OUTPUT) w]
  puts $output "# side $side corner $corner derate $derate"
  set counted 0
  dict for {group settings} $groups {
    lassign $settings clock direction patterns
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
      puts [format "note: %s %s: mean %s arrival at the registers %.3f ns" $side $corner $clock $mean]
    }
  }
  close $output
  puts "PASS ports $side $corner: $counted ports written to $::env(READBACK_OUTPUT)"
}

if {[catch {run} message]} {
  puts "FAIL $message"
  exit 1
}
exit 0
