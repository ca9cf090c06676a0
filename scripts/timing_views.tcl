# Run in sta, one session for each mode and corner.
source [file join [file dirname [info script]] flat_design.tcl]
require_env {TIMING_VIEWS_CORNER TIMING_VIEWS_DIR FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF
  PLATFORM_DIR PDK_ROOT}
set corner $::env(TIMING_VIEWS_CORNER)
set views $::env(TIMING_VIEWS_DIR)
set mode [expr {[info exists ::env(TIMING_VIEWS_MODE)] ? $::env(TIMING_VIEWS_MODE) : "func"}]

# file and library names, those of func mode unchanged
set stem [expr {$mode eq "func" ? "bse_top" : "bse_top_$mode"}]

# table indices in ns and pF
set clock_transitions {0.02 0.03 0.04 0.05 0.06 0.07 0.08 0.09 0.10 0.12 0.15 0.20 0.30 0.50 0.80}
set data_transitions {0.01 0.02 0.03 0.04 0.05 0.06 0.07 0.08 0.10 0.13 0.16 0.20 0.25 0.30 0.35 0.42
  0.55 0.70 1.00}
set loads {0.0 0.005 0.010 0.020 0.040 0.080 0.160 0.320}

# A reader drives each input pin into its capacitance lumped, which already holds the charge of
# the port net's wire, and the tables hold that wire's delay from an ideal edge as well. So each
# hold and removal check is raised by the delay of its own port net, and each setup and recovery
# check and each earliest output corrected by that of the clock port net. The driver margin
# covers what remains between a lumped and a distributed load. Without it the read-back found
# at most 1.8 ps of optimism (earliest hrdata at slow, from the hclk port), so 2 ps.
set driver_margin 0.002

# the point at which the kind of each port's worst check and the port net delays are found
set probe_clock_transition 0.06
set probe_data_transition 0.03

proc none_if_untimed {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

# Kind of the worst check from a port: synchronous or asynchronous, for setup (max) and hold (min).
proc worst_check_kind {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  if {[none_if_untimed [get_property $path slack]] eq "none"} {
    return none
  }
  set role [$path check_role]
  if {$role in {setup hold}} {
    return sync
  }
  if {$role in {recovery removal}} {
    return async
  }
  error "[get_full_name $port]: worst $delay path ends on a $role check"
}

proc format_row {values} {
  return "\"[join [lmap value $values {format %.4f $value}] {, }]\""
}

proc write_table {channel indent name template rows columns values} {
  set pad [string repeat " " $indent]
  puts $channel "$pad$name ($template) \{"
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend lines [format_row [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
  }
  puts $channel "$pad  values ( \\"
  puts $channel "$pad    [join $lines ", \\\n$pad    "] \\"
  puts $channel "$pad  );"
  puts $channel "$pad\}"
}

# library attributes taken from the cell library of the corner
proc cell_library_attributes {file} {
  set channel [open $file]
  set text [read $channel 20000]
  close $channel
  set attributes {}
  foreach name {nom_process nom_temperature nom_voltage input_threshold_pct_rise input_threshold_pct_fall
    output_threshold_pct_rise output_threshold_pct_fall slew_lower_threshold_pct_rise
    slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall
    slew_derate_from_library} {
    if {![regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $text -> value]} {
      error "no $name in [file tail $file]"
    }
    lappend attributes $name $value
  }
  return $attributes
}

proc run {} {
  global corner mode stem views period clock_transitions data_transitions loads driver_margin
  global probe_clock_transition probe_data_transition
  set started [clock seconds]

  read_flat_libraries $corner
  read_flat_design $corner
  constrain_port_figures $mode
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  puts "note: loaded and constrained in [expr {[clock seconds] - $started}] s"

  # ports by direction, each with its clock
  set inputs {}
  set outputs {}
  foreach {group clock direction patterns} [port_groups] {
    foreach port [get_ports $patterns] {
      set clock_of([get_full_name $port]) $clock
      if {$direction eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  set clock_ports [get_ports {clk hclk}]

  # check kinds at one point
  # The first load stays on the outputs, since a later one takes effect only once the
  # parasitics are read again.
  set_input_transition $probe_clock_transition $clock_ports
  set_input_transition $probe_data_transition $inputs
  set_load [lindex $loads 0] $outputs
  sta::worst_slack_cmd max
  set through [find_timing_paths -from $inputs -to $outputs -group_path_count 1]
  if {[llength $through]} {
    error "[llength $through] timed paths run from an input port to an output port"
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set kind($name,setup) [worst_check_kind $port max]
    set kind($name,hold) [worst_check_kind $port min]
  }

  # early delay of each input port net to its furthest load, of a clock from its rising edge
  foreach port [concat $inputs $clock_ports] {
    set name [get_full_name $port]
    set wire($name) 0.0
    foreach pin [sta::net_load_pins [get_nets $name]] {
      foreach rf [expr {$name in {clk hclk} ? "rise" : "rise fall"}] {
        set arrival [none_if_untimed [get_property $pin arrival_min_$rf]]
        if {$arrival ne "none" && $arrival > $wire($name)} {
          set wire($name) $arrival
        }
      }
    }
  }
  puts "note: checks found in [expr {[clock seconds] - $started}] s"

  # sweep
  # OpenSTA keeps a port net's reduced parasitics when the port's load changes, so the
  # parasitics are read again after each new load. Inputs are swept at the first load only,
  # because no timed path joins an input to an output.
  for {set column 0} {$column < [llength $loads]} {incr column} {
    if {$column > 0} {
      set_load [lindex $loads $column] $outputs
      read_flat_parasitics $corner
      set unannotated [dict get [unannotated_drivers] loaded]
      if {[llength $unannotated]} {
        error "[llength $unannotated] drivers lost their parasitics on reading them again: [lrange $unannotated 0 5]"
      }
    }
    for {set row 0} {$row < [llength $clock_transitions]} {incr row} {
      set_input_transition [lindex $clock_transitions $row] $clock_ports
      if {$column == 0} {
        for {set data_column 0} {$data_column < [llength $data_transitions]} {incr data_column} {
          set_input_transition [lindex $data_transitions $data_column] $inputs
          sta::worst_slack_cmd max
          sta::worst_slack_cmd min
          foreach port $inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
              set setup [none_if_untimed [get_property $port slack_max_$rf]]
              set hold [none_if_untimed [get_property $port slack_min_$rf]]
              lappend figure($name,setup,$rf) [expr {$setup eq "none" ? "none" : $period($clock_of($name)) - $setup}]
              lappend figure($name,hold,$rf) [expr {$hold eq "none" ? "none" : -$hold}]
            }
          }
        }
      }
      sta::worst_slack_cmd max
      sta::worst_slack_cmd min
      foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
          set latest [none_if_untimed [get_property $port slack_max_$rf]]
          set earliest [none_if_untimed [get_property $port slack_min_$rf]]
          set point($name,late,$rf,$row,$column) [expr {$latest eq "none" ? "none" : $period($clock_of($name)) - $latest}]
          set point($name,early,$rf,$row,$column) $earliest
          set point($name,late_transition,$rf,$row,$column) [get_property $port slew_max_$rf]
          set point($name,early_transition,$rf,$row,$column) [get_property $port slew_min_$rf]
        }
      }
    }
    puts "note: load [lindex $loads $column] pF swept in [expr {[clock seconds] - $started}] s"
  }

  # clock insertion at the registers, at the probe transition, for a chip tree to balance against
  set_input_transition $probe_clock_transition $clock_ports
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach clock {clk hclk} {
    set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
    if {![llength $sinks]} {
      error "no register clock pins on $clock"
    }
    foreach rf {rise fall} {
      set earliest {}
      set latest {}
      foreach pin $sinks {
        set early_arrival [none_if_untimed [get_property $pin arrival_min_$rf]]
        set late_arrival [none_if_untimed [get_property $pin arrival_max_$rf]]
        if {$early_arrival ne "none"} { lappend earliest $early_arrival }
        if {$late_arrival ne "none"} { lappend latest $late_arrival }
      }
      if {![llength $earliest] || ![llength $latest]} {
        error "no clock arrival at the registers of $clock"
      }
      # the falling edge comes half a period after the rising one
      set edge [expr {$rf eq "fall" ? $period($clock) / 2.0 : 0.0}]
      set insertion($clock,min,$rf) [expr {[tcl::mathfunc::min {*}$earliest] - $edge}]
      set insertion($clock,max,$rf) [expr {[tcl::mathfunc::max {*}$latest] - $edge}]
    }
    puts [format "note: %s insertion at %d register clock pins, %.3f to %.3f ns" $clock [llength $sinks] \
      $insertion($clock,min,rise) $insertion($clock,max,rise)]
  }

  # output tables in rows of clock transition
  foreach port $outputs {
    set name [get_full_name $port]
    foreach key {late early late_transition early_transition} {
      foreach rf {rise fall} {
        for {set row 0} {$row < [llength $clock_transitions]} {incr row} {
          for {set column 0} {$column < [llength $loads]} {incr column} {
            lappend figure($name,$key,$rf) $point($name,$key,$rf,$row,$column)
          }
        }
      }
    }
  }

  # A table is written whole or not at all.
  foreach key [array names figure] {
    set timed [lsearch -all -not -exact $figure($key) none]
    if {[llength $timed] && [llength $timed] != [llength $figure($key)]} {
      error "[string map {, { }} $key]: timed at [llength $timed] of [llength $figure($key)] points"
    }
    if {![llength $timed]} {
      unset figure($key)
    }
  }

  # pin capacitance: the port net's wire and pin load at the corner, in pF
  # Outputs get none, because their tables are indexed by the external load and a reader adds
  # an output pin's capacitance to that load.
  set scene [sta::cmd_scene]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq "" || [get_full_name [get_ports -of_objects $net]] ne $name} {
      error "no net of port $name"
    }
    set capacitance($name) [expr {[get_property $port direction] eq "input" ? [$net capacitance $scene max] * 1e12 : 0.0}]
  }

  # pins in name order, buses from the highest bit
  set scalars {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      lappend bits($bus) $bit
      set bus_direction($bus) [get_property $port direction]
    } else {
      lappend scalars $name
    }
  }
  set buses [lsort [array names bits]]
  set cell_attributes [cell_library_attributes [stdcell_liberty $corner]]

  set untimed {}
  foreach view {early late} {
    set library ${stem}_${corner}_$view
    set file $views/$library.lib
    file mkdir $views
    set channel [open $file.tmp w]
    puts $channel "library ($library) \{"
    puts $channel "  delay_model : table_lookup;"
    puts $channel "  time_unit : \"1ns\";"
    puts $channel "  voltage_unit : \"1V\";"
    puts $channel "  current_unit : \"1uA\";"
    puts $channel "  pulling_resistance_unit : \"1kohm\";"
    puts $channel "  leakage_power_unit : \"1pW\";"
    puts $channel "  capacitive_load_unit (1, pf);"
    foreach {name value} $cell_attributes {
      puts $channel "  $name : $value;"
    }
    puts $channel "  lu_table_template (bse_top_constraint) \{"
    puts $channel "    variable_1 : related_pin_transition;"
    puts $channel "    variable_2 : constrained_pin_transition;"
    puts $channel "    index_1 ([format_row $clock_transitions]);"
    puts $channel "    index_2 ([format_row $data_transitions]);"
    puts $channel "  \}"
    puts $channel "  lu_table_template (bse_top_delay) \{"
    puts $channel "    variable_1 : input_net_transition;"
    puts $channel "    variable_2 : total_output_net_capacitance;"
    puts $channel "    index_1 ([format_row $clock_transitions]);"
    puts $channel "    index_2 ([format_row $loads]);"
    puts $channel "  \}"
    foreach bus $buses {
      set high [tcl::mathfunc::max {*}$bits($bus)]
      set low [tcl::mathfunc::min {*}$bits($bus)]
      if {[llength $bits($bus)] != $high - $low + 1} {
        error "bus $bus has gaps"
      }
      puts $channel "  type (${bus}_type) \{"
      puts $channel "    base_type : array;"
      puts $channel "    data_type : bit;"
      puts $channel "    bit_width : [expr {$high - $low + 1}];"
      puts $channel "    bit_from : $high;"
      puts $channel "    bit_to : $low;"
      puts $channel "    downto : true;"
      puts $channel "  \}"
    }
    puts $channel "  cell (bse_top) \{"
    puts $channel "    is_macro_cell : true;"
    puts $channel "    dont_touch : true;"
    puts $channel "    dont_use : true;"

    set entries {}
    foreach name [lsort $scalars] { lappend entries pin $name }
    foreach bus $buses { lappend entries bus $bus }
    foreach {type entry} $entries {
      set pins [list $entry]
      set indent 4
      if {$type eq "bus"} {
        puts $channel "    bus ($entry) \{"
        puts $channel "      bus_type : ${entry}_type;"
        puts $channel "      direction : $bus_direction($entry);"
        set pins [lmap bit [lsort -integer -decreasing $bits($entry)] {format "%s\[%d\]" $entry $bit}]
        set indent 6
      }
      foreach name $pins {
        set pad [string repeat " " $indent]
        set direction [get_property [get_ports $name] direction]
        puts $channel "${pad}pin ($name) \{"
        puts $channel "${pad}  direction : $direction;"
        if {$name in {clk hclk}} {
          puts $channel "${pad}  clock : true;"
        }
        puts $channel "${pad}  capacitance : [format %.5f $capacitance($name)];"
        if {$name in {clk hclk}} {
          foreach limit {min max} {
            puts $channel "${pad}  timing () \{"
            puts $channel "${pad}    timing_sense : positive_unate;"
            puts $channel "${pad}    timing_type : ${limit}_clock_tree_path;"
            foreach rf {rise fall} {
              puts $channel "${pad}    cell_$rf (scalar) \{"
              puts $channel "${pad}      values (\"[format %.5f $insertion($name,$limit,$rf)]\");"
              puts $channel "${pad}    \}"
            }
            puts $channel "${pad}  \}"
          }
        }
        set arcs 0
        if {$direction eq "input" && $name ni {clk hclk}} {
          foreach check {setup hold} {
            set rises [info exists figure($name,$check,rise)]
            set falls [info exists figure($name,$check,fall)]
            if {!$rises && !$falls} continue
            if {$kind($name,$check) eq "none"} {
              error "$name: $check is timed in the sweep but not where its check was found"
            }
            set timing_type [dict get {sync,setup setup_rising sync,hold hold_rising async,setup recovery_rising
              async,hold removal_rising} $kind($name,$check),$check]
            puts $channel "${pad}  timing () \{"
            puts $channel "${pad}    related_pin : \"$clock_of($name)\";"
            puts $channel "${pad}    timing_type : $timing_type;"
            foreach rf {rise fall} {
              if {![info exists figure($name,$check,$rf)]} continue
              set correction [expr {$driver_margin + ($check eq "hold" ? $wire($name) : $wire($clock_of($name)))}]
              set values [lmap value $figure($name,$check,$rf) {expr {$value + $correction}}]
              write_table $channel [expr {$indent + 4}] ${rf}_constraint bse_top_constraint \
                [llength $clock_transitions] [llength $data_transitions] $values
            }
            puts $channel "${pad}  \}"
            incr arcs
          }
        } elseif {$direction eq "output"} {
          if {[info exists figure($name,$view,rise)] || [info exists figure($name,$view,fall)]} {
            puts $channel "${pad}  timing () \{"
            puts $channel "${pad}    related_pin : \"$clock_of($name)\";"
            puts $channel "${pad}    timing_type : rising_edge;"
            foreach rf {rise fall} {
              if {![info exists figure($name,$view,$rf)]} continue
              set values $figure($name,$view,$rf)
              if {$view eq "early"} {
                set correction [expr {$driver_margin + $wire($clock_of($name))}]
                set values [lmap value $values {expr {$value - $correction}}]
              }
              write_table $channel [expr {$indent + 4}] cell_$rf bse_top_delay \
                [llength $clock_transitions] [llength $loads] $values
              write_table $channel [expr {$indent + 4}] ${rf}_transition bse_top_delay \
                [llength $clock_transitions] [llength $loads] $figure($name,${view}_transition,$rf)
            }
            puts $channel "${pad}  \}"
            incr arcs
          }
        }
        if {!$arcs && $name ni {clk hclk} && $view eq "late"} {
          lappend untimed $name
        }
        puts $channel "${pad}\}"
      }
      if {$type eq "bus"} {
        puts $channel "    \}"
      }
    }
    puts $channel "  \}"
    puts $channel "\}"
    close $channel
    file rename -force $file.tmp $file
    puts "note: wrote $file"
  }

  foreach name $untimed {
    puts "untimed $name"
  }
  set async {}
  foreach key [array names kind] {
    if {$kind($key) eq "async"} { lappend async [string map {, { }} $key] }
  }
  foreach entry [lsort $async] {
    puts "asynchronous $entry"
  }
  foreach name [lsort [array names wire]] {
    if {$wire($name) >= 0.001} {
      puts [format "wire %s %.4f" $name $wire($name)]
    }
  }
  puts "note: driver margin [format %.3f $driver_margin] ns"
  puts "PASS timing views $mode $corner: [llength [get_ports *]] ports, [llength $untimed] without an arc, [expr {[clock seconds] - $started}] s"
}

if {[catch {run} message]} {
  puts "FAIL $message"
  exit 1
}
exit 0
