# The lane's worst check at each input at the loaded corner, for a rising and a falling data
# edge, with the SDC's derates and then with them unset. write_timing_model leaves the derates
# out and writes each check as a scalar, so the views stage replaces its values with the
# derated ones (scripts/lane_view_derate.py). Sets an input delay of 0 on every input and
# unsets the derates: source it once the session has written what it writes.
proc lane_input_constraints {inputs period} {
  set result {}
  foreach port $inputs {
    foreach side {min max} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        if {![llength $ends]} { continue }
        set end [lindex $ends 0]
        set required [expr {[$end data_required_time] * 1e9}]
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        if {abs($required) > 1e6 || abs($arrival) > 1e6} { continue }
        # hold: required minus arrival; setup: the period less that difference
        set margin [expr {$required - $arrival}]
        set value [expr {$side eq "min" ? $margin : $period - $margin}]
        dict set result "[get_full_name $port]\t$side\t$edge\t[$end check_role]" $value
      }
    }
  }
  return $result
}

proc write_lane_input_checks {path} {
  set period [get_property [get_clocks clk] period]
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock clk $inputs
  set derated [lane_input_constraints $inputs $period]
  unset_timing_derate
  set nominal [lane_input_constraints $inputs $period]
  if {[dict size $derated] == 0 || [dict size $derated] != [dict size $nominal]} {
    error "[dict size $derated] derated and [dict size $nominal] nominal constraints"
  }
  set out [open $path w]
  puts $out "port\tside\tedge\trole\tderated_ns\tnominal_ns"
  dict for {key value} $derated {
    puts $out [format "%s\t%.5f\t%.5f" $key $value [dict get $nominal $key]]
  }
  close $out
  return [dict size $derated]
}
