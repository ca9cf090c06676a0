source flow/common/libraries.tcl
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set design_odb $::env(CLOCK_ODB)
set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : "bse_lane"}]
set sdc_file constraints/$level.$mode.sdc
set report_dir $::env(CLOCK_REPORT_DIR)
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk"}]
set block_libraries {}
if {[info exists ::env(CLOCK_BLOCK_LIBS)]} {
  set block_libraries [string map [list CORNER $corner] $::env(CLOCK_BLOCK_LIBS)]
}
foreach file [concat [list $design_odb $sdc_file] $block_libraries] {
  if {![file exists $file]} { error "missing $file" }
}

read_corner_libraries $corner
foreach file $block_libraries {
  read_liberty $file
}
read_db $design_odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/common/timing_setup.tcl

# routed layouts are extracted, with the rules scaled to the corner's RC
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
  set parasitics "extracted, RC x $rc_scale"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# slew limit on clock paths, if the SDC sets one
set slew_limit ""
set sdc_text [read [open $sdc_file]]
foreach {match value} [regexp -all -inline -line {^\s*set_max_transition\s+.*-clock_path.*?\s([0-9.]+)\s*(?:\[|$)} $sdc_text] {
  set slew_limit $value
}

# walk the tree from the clock port through buffers, inverters and gates
set tree_pins {}
set sinks {}
set visited {}
set pending {}
foreach port $clock_ports {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $pin_name
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dlh|dll)} [$master getName]]} {
      lappend sinks $pin_name
      continue
    }
    if {[string match sg13g2_*lgcp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pending [$output getNet]
      }
    }
  }
}
if {![llength $sinks]} { error "no clock sinks found from $clock_ports" }

set register_latencies {}
set macro_latencies {}
set worst_slew 0.0
set worst_slew_pin ""
set over_limit {}
file mkdir $report_dir
set label [join $clock_ports _]
set report [open $report_dir/clock_${label}_${mode}_$corner.txt w]
puts $report "pin latency_ns slew_ns"
foreach name $tree_pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} { lappend over_limit $name }
  set latency ""
  if {[lsearch -exact $sinks $name] >= 0} {
    set latency [get_property $pin arrival_max_rise]
    if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
      lappend macro_latencies $latency
    } else {
      lappend register_latencies $latency
    }
  }
  puts $report "$name $latency $slew"
}
close $report

proc spread {values} {
  return [format "%.3f to %.3f ns, skew %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts "clock $label $mode $corner ($parasitics): [llength $tree_pins] tree pins, [llength $register_latencies] register and [llength $macro_latencies] macro clock pins"
puts "clock $label $mode $corner registers: insertion [spread $register_latencies]"
if {[llength $macro_latencies]} {
  puts "clock $label $mode $corner macros: insertion [spread $macro_latencies]"
  puts "clock $label $mode $corner all sinks: insertion [spread [concat $register_latencies $macro_latencies]]"
}
puts [format "clock %s %s %s slew: worst %.3f ns at %s" $label $mode $corner $worst_slew $worst_slew_pin]
report_clock_skew
if {$slew_limit eq ""} {
  puts "clock $label $mode $corner: $sdc_file sets no clock slew limit"
} elseif {[llength $over_limit]} {
  error "[llength $over_limit] clock tree pins over the SDC's limit of $slew_limit ns, first [lindex $over_limit 0]"
} else {
  puts "clock $label $mode $corner: every tree pin within the SDC's limit of $slew_limit ns"
}
