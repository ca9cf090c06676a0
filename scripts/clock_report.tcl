source flow/common/libraries.tcl
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set design_odb $::env(CLOCK_ODB)
set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : "bse_lane"}]
set sdc_file constraints/$level.$mode.sdc
set report_dir $::env(CLOCK_REPORT_DIR)
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk"}]
set label [join $clock_ports _]
set block_libraries {}
if {[info exists ::env(CLOCK_BLOCK_LIBS)]} {
  set block_libraries [string map [list CORNER $corner] $::env(CLOCK_BLOCK_LIBS)]
}
foreach file [concat [list $design_odb $sdc_file] $block_libraries] {
  if {![file exists $file]} { error "missing $file" }
}
file mkdir $report_dir

read_corner_libraries $corner
foreach file $block_libraries {
  read_liberty $file
}
read_db $design_odb
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/common/timing_setup.tcl

# routed layouts are extracted
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  source flow/common/extraction.tcl
  set cap_scale [dict get $capacitance_scale $corner]
  extract_routed
  scale_capacitance $cap_scale

  # extract_parasitics fills the database alone, and the timer sees the wires only once they are read back
  set spef $report_dir/${label}_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted, C x $cap_scale, R x 1, cuts as in the kit's LEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# every loaded net carries parasitics
set bare_drivers [llength [dict get [unannotated_drivers] loaded]]
if {$routed && $bare_drivers} { error "$bare_drivers drivers of loaded nets carry no parasitics" }

# derates and source latency as the timer holds them
set effective_sdc $report_dir/${label}_${mode}_$corner.sdc
write_sdc -no_timestamp $effective_sdc
set derates {}
set source_latency {}
foreach line [split [read [open $effective_sdc]] \n] {
  if {[regexp {^set_timing_derate\s+(.*)$} $line -> words]} { lappend derates [string trim $words] }
  if {[regexp {^set_clock_latency\s.*-source} $line]} { lappend source_latency [string trim $line] }
}

# slew limit on clock paths, if the SDC sets one
set slew_limit ""
set sdc_text [read [open $sdc_file]]
foreach {match value} [regexp -all -inline -line {^\s*set_max_transition\s+.*-clock_path.*?\s([0-9.]+)\s*(?:\[|$)} $sdc_text] {
  set slew_limit $value
}

# walk the tree from the clock port through buffers and clock gates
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
        # an inverted branch would count from the other edge, which this report does not do
        if {[string match sg13g2_*inv* [$master getName]]} {
          error "inverting cell [$inst getName] drives part of the tree"
        }
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pending [$output getNet]
      }
    }
  }
}
if {![llength $sinks]} { error "no clock sinks found from $clock_ports" }

# Latency is the arrival of a sink's active edge (fall for a low-transparent latch) from the
# clock's edge at its port, early and late as derated. The mean is midway between the two.
set register_means {}
set macro_means {}
set register_early {}
set register_late {}
set worst_slew 0.0
set worst_slew_pin ""
set over_limit {}
set report [open $report_dir/clock_${label}_${mode}_$corner.txt w]
puts $report "pin kind edge early_ns late_ns mean_ns slew_ns"
foreach name $tree_pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} { lappend over_limit $name }
  set master [[$block findInst [file dirname $name]] getMaster]
  set edge rise
  set kind tree
  if {[lsearch -exact $sinks $name] >= 0} {
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    if {[string match sg13g2_dll* [$master getName]]} { set edge fall }
    if {[llength [get_property $pin clocks]] != 1} { error "$name is reached by [llength [get_property $pin clocks]] clocks" }
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "$name has no $edge arrival"
  }
  set mean [expr {($early + $late) / 2}]
  if {$kind eq "register"} {
    lappend register_means $mean
    lappend register_early $early
    lappend register_late $late
  } elseif {$kind eq "macro"} {
    lappend macro_means $mean
  }
  puts $report [format "%s %s %s %.4f %.4f %.4f %.4f" $name $kind $edge $early $late $mean $slew]
}
close $report

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.3f to %.3f ns, skew %.3f ns, average %.3f ns" $low $high [expr {$high - $low}] $average]
}
set heading "clock $label $mode $corner"
puts "$heading ($parasitics): [llength $tree_pins] tree pins, [llength $register_means] register and [llength $macro_means] macro clock pins"
puts "$heading latency: active edge from the port's edge, mean of early and late, without uncertainty or CRPR"
puts "$heading derates: [expr {[llength $derates] ? [join $derates {; }] : {none}}]"
puts "$heading source latency: [expr {[llength $source_latency] ? [join $source_latency {; }] : {none set}}]"
puts "$heading registers: mean latency [spread $register_means]"
puts [format "%s registers: early latency from %.3f ns, late latency up to %.3f ns" $heading \
  [tcl::mathfunc::min {*}$register_early] [tcl::mathfunc::max {*}$register_late]]
if {[llength $macro_means]} {
  puts "$heading macros: mean latency [spread $macro_means]"
  puts "$heading all sinks: mean latency [spread [concat $register_means $macro_means]]"
}
puts [format "%s slew: worst %.3f ns at %s" $heading $worst_slew $worst_slew_pin]
report_clock_skew
if {$slew_limit eq ""} {
  puts "$heading: $sdc_file sets no clock slew limit"
} elseif {[llength $over_limit]} {
  error "[llength $over_limit] clock tree pins over the SDC's limit of $slew_limit ns, first [lindex $over_limit 0]"
} else {
  puts "$heading: every tree pin within the SDC's limit of $slew_limit ns"
}
