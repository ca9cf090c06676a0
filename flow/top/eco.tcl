source [file join [file dirname [info script]] .. common extraction.tcl]

set step $::env(TOP_ECO_STEP)
set reports $::env(TOP_BUILD)/reports
set spef_dir $reports/eco_spef
file mkdir $reports $spef_dir

# Extraction rewrites the router's patches, and the detailed router then stops on
# non-orthogonal wires (DRT-1010). It runs in a session of its own, and the other steps read
# its SPEF, which is written as sign-off writes its own.
if {$step eq "extract"} {
  source [file join [file dirname [info script]] libraries.tcl]
  read_db $::env(TOP_ECO_INPUT)
  extract_routed
  foreach corner {typ slow fast} {
    scale_capacitance [dict get $capacitance_scale $corner]
    write_spef $spef_dir/$corner.spef
  }
  exit
}

# check
# One mode and one corner a session, with that corner's views alone and the mode's own SDC, as
# sign-off times the layout. Every endpoint's worst slack goes to a table in sign-off's layout.
if {$step eq "check"} {
  set mode $::env(TOP_ECO_MODE)
  set corner $::env(TOP_ECO_CORNER)
  set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_name.lib
  read_liberty $::env(LANE_VIEWS)/bse_lane_$corner.lib
  read_db $::env(TOP_ECO_INPUT)
  read_spef $spef_dir/$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/bse_top.$mode.sdc
  file mkdir $reports/eco_check
  set handle [open $reports/eco_check/${mode}_$corner_name.tsv w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      puts $handle [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
        [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]] "\t"]
    }
  }
  close $handle
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
  puts [format "eco check %s %s: setup %.3f ns, hold %.3f ns, electrical %d" $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $electrical]
  report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/eco_check/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 3 > $reports/eco_check/${mode}_${corner}_hold.rpt
  exit
}

# repair
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]
read_db $::env(TOP_ECO_INPUT)
# The port budgets are taken at the register whose clock arrives nearest the mean when the SDC
# is read, so the parasitics come first, as in the check. Read after the SDC, they left this
# session's view of a sum-bus input path 0.107 ns better than the check's, and two rounds
# ended at -0.009 ns on it.
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/$corner.spef
}
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count crashes once extract_parasitics has run in the session
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
  puts [format "eco check: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0}]
}

source [file join [file dirname [info script]] antennas.tcl]
set antenna_pins [antenna_pins_near_limit 0.9]

# port registers still ahead of their clock
# The tree balances the port registers to 0.25 ns (clk) and 0.35 ns (hclk) of the mean of all
# the clock's registers, with placement parasitics. Sign-off allows 0.5 and 0.6 ns, and a register that the routed tree
# leaves more than 0.4 or 0.5 ns ahead gets a delay cell in front of its clock pin.
source flow/common/port_registers.tcl
set early_registers [early_port_registers {clk 0.4 hclk 0.5} slow all]

if {![violations] && ![llength $antenna_pins] && ![llength $early_registers]} {
  puts "eco: nothing to repair, the routed database is kept"
  write_db $::env(TOP_ECO_OUTPUT)
  exit
}

# repair round
# Only new and resized cells may move. Every net whose pins changed is rerouted.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# delay cells go in after the incremental route has started, so that their new nets get guides
set dbu [$block getDbUnitsPerMicron]
foreach pin $early_registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set location [$inst getLocation]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name port_skew_delay -net_name port_skew_delay_net
}
repair_design -slew_margin 10 -cap_margin 10

# drivers still over their capacitance or slew limit
# repair_design left the reset mux in front of lane 0 at 341 fF against 300 and counted the net
# as repaired, so each driver that the timer still reports gets a buffer for all its loads. A
# slew limit is missed at the loads, so each violating pin stands for the driver of its net.
# That driver can be a port: test_mode, which buffer_ports leaves alone since it is held by
# case analysis, reached 2.541 ns against 2.507 at its loads once the route stage had put
# diodes on it; its buffer goes beside the port.
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set electrical [sta::redirect_string_end]
set overloaded {}
foreach {match name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $electrical] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] == 1 && [llength $ports] == 0} {
    set location [[sta::sta_to_db_inst [$drivers instance]] getLocation]
  } elseif {[llength $drivers] == 0 && [llength $ports] == 1} {
    set box [[$block findBTerm [get_full_name $ports]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    puts "eco: $name: net [get_full_name $net] has [llength $drivers] driving pins and [llength $ports] input ports, left"
    continue
  }
  dict set overloaded [get_full_name $net] [list $location [llength $ports]]
}
set port_nets 0
dict for {net entry} $overloaded {
  lassign $entry location from_port
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name load_buffer -net_name load_buffer_net
  puts "eco: overloaded net $net buffered"
  incr port_nets $from_port
}
puts "eco: [dict size $overloaded] overloaded drivers buffered"
# a port's new buffer drives all of the port's loads, over a cell's capacitance limit, so the
# repair runs again to build its tree
if {$port_nets} {
  repair_design -slew_margin 10 -cap_margin 10
}

# slow stages on failing paths
# The repair left a sum-bus input path at -0.145 ns, on which a one-strength NAND with no larger
# size drove 290 um of the west column alone (1.26 ns at the slow corner). On each setup path
# that still fails by the repair's margin, a cell, other than a delay cell, whose own stage takes
# over 0.8 ns is resized to a larger strength or, with none, gets a buffer beside it for all
# its loads.
proc mend_slow_stages {margin limit} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -slack_max $margin -group_path_count 50 -endpoint_path_count 1 \
    -format full -digits 3
  set text [sta::redirect_string_end]
  set mended {}
  foreach {line delay pin master} [regexp -all -inline -line {^\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/\w+\s+\((\w+)\)$} $text] {
    if {$delay <= $limit || [string match sg13g2_dlygate* $master] || ![string match sg13g2_* $master]
        || [dict exists $mended $pin]} {
      continue
    }
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$inst eq ""} {
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $output] != 1 || [[sta::sta_to_db_net [get_nets -of_objects $output]] getSigType] eq "CLOCK"} {
      continue
    }
    dict set mended $pin 1
    set resized 0
    if {[regexp {^(.*)_(\d+)$} $master -> function strength]} {
      foreach larger {2 4 8} {
        if {$larger > $strength && [get_lib_cells -quiet */${function}_$larger] ne ""} {
          replace_cell $inst ${function}_$larger
          puts "eco: slow stage $pin ($master, $delay ns) resized to ${function}_$larger"
          set resized 1
          break
        }
      }
    }
    if {!$resized} {
      set net [get_nets -of_objects $output]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set location [[sta::sta_to_db_inst $inst] getLocation]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $loads \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_stage_buffer -net_name eco_stage_net
      puts "eco: slow stage $pin ($master, $delay ns), buffer beside it"
    }
  }
  return [dict size $mended]
}
puts "eco: [mend_slow_stages 0.05 0.8] slow stages mended"
# The new cells' nets are timed on global-route estimates until the check after routing.
# Hold repair that needs a second pass legalizes its buffers itself and stops (DPL-0036), since
# they join no region. They are then legalized below with the round's other new cells.
# The hold margin is 0.1 ns: with 0.05 ns, flat timing of both levels read a top path into a
# lane's port register (u_lane0/cfg_bin_count[2]) at -0.003 ns at the fast corner, where the
# lane's fast view gave +0.056 ns.
if {[catch {repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "eco: the repair's own legalization failed (DPL-0036), its new cells are legalized with the round"
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}

# A FIRM cell that the repair resized is legalized too, because its larger master can overlap
# a neighbour (a reset multiplexer beside a lane pin overlapped an antenna diode). It stays
# FIRM afterwards.
set firm {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
adopt_new_cells
detailed_placement -max_displacement {3000 1000}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $changed] cells added or resized"

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 0} {$round < 3} {incr round} {
  set pins [antenna_pins_near_limit 0.9]
  if {![llength $pins]} {
    break
  }
  antenna_diode_round $pins eco_antenna_[file rootname [file tail $::env(TOP_ECO_OUTPUT)]]_$round
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt
write_db $::env(TOP_ECO_OUTPUT)
