foreach variable {CLOCK_MODE CLOCK_CORNER CLOCK_REPORT_DIR FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_dir $::env(CLOCK_REPORT_DIR)
set sdc_file constraints/bse_top.$mode.sdc
if {![file exists $sdc_file]} { error "missing $sdc_file" }
file mkdir $report_dir

# both levels flat, the lanes by their own netlist and parasitics
source flow/common/libraries.tcl
source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner
set lanes [read_flat_design $corner]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} { error "bse_lane instances are $lanes, not u_lane0 to u_lane3" }
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# every loaded net carries parasitics
set bare_drivers [llength [dict get [unannotated_drivers] loaded]]
if {$bare_drivers} { error "$bare_drivers drivers of loaded nets carry no parasitics" }

# Latency is the mean of the early and the late arrival of the rising edge at a clock pin,
# derated by the SDC, and skew is the capture register's latency minus the launch register's.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2}]
}

# flops by instance, SRAM clock pins apart
set flop_clock {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* $cell]} {
    lappend sram_pins $name
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    dict set flop_clock [file dirname $name] $pin
  } elseif {![string match sg13g2_*lgcp* $cell]} {
    error "$name is on $cell, which is neither a rising-edge flop nor a clock gate"
  }
}

proc clock_name {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "[get_full_name $pin] is reached by [llength $clocks] clocks" }
  return [get_full_name [lindex $clocks 0]]
}

proc ns {value} {
  set text [format %.3f $value]
  if {$text eq "-0.000"} { return 0.000 }
  return $text
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

# insertion to the registers of each lane copy
set insertion_rows {}
foreach lane $lanes {
  set lane_latencies {}
  dict for {instance pin} $flop_clock {
    if {[string match $lane/* $instance]} { lappend lane_latencies [latency $pin] }
  }
  set sram_latencies {}
  foreach name $sram_pins {
    if {[string match $lane/* $name]} { lappend sram_latencies [latency [get_pins $name]] }
  }
  if {![llength $lane_latencies] || ![llength $sram_latencies]} { error "no registers or SRAMs found in $lane" }

  # the lane's clk port has no timing node of its own, so its arrival is read at the loads behind it
  set port_loads {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {[string match $lane/* [get_full_name $pin]] && [get_property $pin direction] eq "input"
        && [get_property $pin is_hierarchical] == 0} {
      lappend port_loads [latency $pin]
    }
  }
  if {![llength $port_loads]} { error "nothing loads $lane/clk" }
  set port [lindex [summary $port_loads] 1]
  lassign [summary $lane_latencies] low high mean
  lassign [summary $sram_latencies] sram_low sram_high
  lappend insertion_rows [list $lane [ns $port] [llength $lane_latencies] [ns $low] [ns $high] [ns $mean] \
    [ns [expr {$mean - $port}]] [ns $sram_low] [ns $sram_high]]
}

# register pairs of one hop, by tracing through the hop's boundary pins
# Endpoints that are not flop D pins (clock gate enables, antenna diodes) are left out.
proc trace_pairs {pins} {
  global flop_clock
  set pairs {}
  foreach name $pins {
    set pin [get_pins $name]
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set instance [file dirname [get_full_name $start]]
      if {[dict exists $flop_clock $instance]} { lappend launches [dict get $flop_clock $instance] }
    }
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set instance [file dirname [get_full_name $end]]
      if {[file tail [get_full_name $end]] ne "D" || ![dict exists $flop_clock $instance]} continue
      foreach launch $launches {
        dict set pairs "[get_full_name $launch] [get_full_name [dict get $flop_clock $instance]]" 1
      }
    }
  }
  return [dict keys $pairs]
}

proc bus_pins {lane prefix fields} {
  set names {}
  foreach {field width} $fields {
    if {$width == 1} {
      lappend names $lane/${prefix}_$field
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend names "$lane/${prefix}_$field\[$bit\]" }
    }
  }
  foreach name $names {
    if {[get_pins -quiet $name] eq ""} { error "no pin $name" }
  }
  return $names
}
set sum_fields {valid 1 beat 4 ms 7 window 8 mark 1 complete 1 data 128}
set result_fields {valid 1 data 64}

# Lane 0's result input is tied idle and lane 3's sum output is open, so neither is a hop.
set hops {}
dict set hops "sum bus, top to lane 0" [trace_pairs [bus_pins u_lane0 sin $sum_fields]]
foreach next {1 2 3} {
  dict set hops "sum bus, lane [expr {$next - 1}] to lane $next" [trace_pairs [bus_pins u_lane$next sin $sum_fields]]
}
foreach next {1 2 3} {
  dict set hops "result chain, lane [expr {$next - 1}] to lane $next" [trace_pairs [bus_pins u_lane$next rin $result_fields]]
}
dict set hops "result chain, lane 3 to top" [trace_pairs [bus_pins u_lane3 rout $result_fields]]

# crossings of the register file
# Every pair into a register of u_ahb_regs or u_cfg_sync that changes clock, that runs between the
# two, or that ends in a synchronizer's second stage, grouped by unit and clock at each end.
set crossings {}
dict for {instance capture} $flop_clock {
  if {![regexp {^(u_ahb_regs|u_cfg_sync)/} $instance -> capture_unit]} continue
  set data [get_pins -quiet $instance/D]
  if {$data eq ""} { error "$instance has no D pin" }
  set capture_clock [clock_name $capture]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set launch_instance [file dirname [get_full_name $start]]
    if {![dict exists $flop_clock $launch_instance]} continue
    set launch [dict get $flop_clock $launch_instance]
    set launch_unit [lindex [split $launch_instance /] 0]
    set launch_clock [clock_name $launch]
    if {[regexp {^u_cfg_sync/u_\w+_sync/q\$} $instance]} {
      set key "synchronizer second stages ($capture_clock)"
    } elseif {$launch_clock ne $capture_clock || ($launch_unit ne $capture_unit && $launch_unit in {u_ahb_regs u_cfg_sync})} {
      set key "$launch_unit ($launch_clock) to $capture_unit ($capture_clock)"
    } else {
      continue
    }
    dict set crossings $key "[get_full_name $launch] [get_full_name $capture]" 1
  }
}
if {![dict size $crossings]} { error "no register file crossings found" }
foreach key [lsort [dict keys $crossings]] {
  dict set hops $key [dict keys [dict get $crossings $key]]
}

# skew of each pair, and of each hop
set pair_file [open $report_dir/pairs_${mode}_$corner.txt w]
puts $pair_file "hop|launch|capture|launch_ns|capture_ns|skew_ns"
set hop_rows {}
dict for {hop pairs} $hops {
  if {![llength $pairs]} { error "no register pairs found for $hop" }
  set skews {}
  foreach pair $pairs {
    lassign $pair launch capture
    set launch_latency [latency [get_pins $launch]]
    set capture_latency [latency [get_pins $capture]]
    lappend skews [expr {$capture_latency - $launch_latency}]
    puts $pair_file [format "%s|%s|%s|%.4f|%.4f|%.4f" $hop $launch $capture $launch_latency $capture_latency [lindex $skews end]]
  }
  lassign [summary $skews] low high mean
  lappend hop_rows [list $hop [llength $pairs] [ns $low] [ns $high] [ns $mean]]
}
close $pair_file

# rows of this mode and corner
foreach {kind rows} [list insertion $insertion_rows hops $hop_rows] {
  set file [open $report_dir/${kind}_${mode}_$corner.rows w]
  foreach row $rows {
    puts $file [join [concat $mode $corner $row] |]
    puts "clock $kind [join [concat $mode $corner $row] { | }]"
  }
  close $file
}

# Both tables are rebuilt from every mode and corner run so far. One that is missing or that
# failed shows as a row that says so.
proc rst_table {columns rows} {
  set widths {}
  foreach column $columns { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $columns] $rows] {
    set cells {}
    set index 0
    foreach width $widths {
      lappend cells [format %-*s $width [lindex $row $index]]
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} { lappend lines $rule }
  }
  lappend lines $rule
  return [join $lines \n]
}

set columns(insertion) {Mode Corner Lane {clk pin (ns)} Registers {Min (ns)} {Max (ns)} {Mean (ns)} {Lane tree (ns)} {SRAM min (ns)} {SRAM max (ns)}}
set columns(hops) {Mode Corner Hop Pairs {Min (ns)} {Max (ns)} {Mean (ns)}}
foreach kind {insertion hops} {
  set rows {}
  foreach table_mode {func shift} {
    foreach table_corner {slow typ fast} {
      set file $report_dir/${kind}_${table_mode}_$table_corner.rows
      if {![file exists $file]} {
        lappend rows [list $table_mode $table_corner "not run"]
        continue
      }
      foreach line [split [string trim [read [open $file]]] \n] {
        set row [split $line |]
        if {[llength $row] != [llength $columns($kind)]} { error "unparsed row '$line' in $file" }
        lappend rows $row
      }
    }
  }
  set table [open $report_dir/$kind.rst w]
  puts $table [rst_table $columns($kind) $rows]
  close $table
}
puts "clock hops $mode $corner: [llength $hop_rows] hops, tables in $report_dir/insertion.rst and $report_dir/hops.rst"
