# Each lane input's worst hold (min) and setup (max) constraint at one corner, for a rising
# and a falling data edge, timed on the routed lane with its view's SDC twice: with that SDC's
# derates and with them unset. The lane's timing view is written by write_timing_model, and
# scripts/lane_view_derate.py compares its check values with both columns. One corner a
# session, as the views are written.
foreach name {VIEW_DERATE_CORNER VIEW_DERATE_ODB VIEW_DERATE_SPEF VIEW_DERATE_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
source flow/common/libraries.tcl
set corner $::env(VIEW_DERATE_CORNER)
read_corner_libraries $corner
read_db $::env(VIEW_DERATE_ODB)
set ::clock_tree_built 1
read_sdc flow/lane/abstract.sdc
set_propagated_clock [all_clocks]
source flow/common/timing_setup.tcl
read_spef $::env(VIEW_DERATE_SPEF)

set period [get_property [get_clocks clk] period]
set inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs

# For each input, kind of check and data edge: the hold constraint is required minus arrival,
# the setup constraint the period less that difference, as the view's rise_constraint and
# fall_constraint give them.
proc port_constraints {inputs period} {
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
        set margin [expr {$required - $arrival}]
        set value [expr {$side eq "min" ? $margin : $period - $margin}]
        dict set result "[get_full_name $port]\t$side\t$edge\t[$end check_role]" $value
      }
    }
  }
  return $result
}

set derated [port_constraints $inputs $period]
unset_timing_derate
set nominal [port_constraints $inputs $period]
if {[dict size $derated] == 0 || [dict size $derated] != [dict size $nominal]} {
  error "[dict size $derated] derated and [dict size $nominal] nominal constraints"
}
set out [open $::env(VIEW_DERATE_OUT) w]
puts $out "port\tside\tedge\trole\tderated_ns\tnominal_ns"
dict for {key value} $derated {
  puts $out [format "%s\t%.5f\t%.5f" $key $value [dict get $nominal $key]]
}
close $out
puts "lane view derate $corner: [dict size $derated] constraints written"
