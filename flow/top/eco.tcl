source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $::env(TOP_BUILD)/6_2_route.odb
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Parasitics from the routed wires, scaled 12% up for the slow corner and down for the fast one,
# as sign-off does
proc extract_corners {} {
  set reports $::env(TOP_BUILD)/reports
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set applied 1.0
  foreach corner {slow fast} scale {1.12 0.88} {
    set step [expr {$scale / $applied}]
    adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
    set applied $scale
    write_spef $reports/eco_$corner.spef
  }
}
proc read_corners {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_BUILD)/reports/eco_$corner.spef
  }
}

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

# Extraction rewrites the router's patches, and the detailed router then stops on
# non-orthogonal wires (DRT-1010). It runs in a session of its own, and the repair session
# reads its SPEF.
if {$::env(TOP_ECO_STEP) eq "extract"} {
  extract_corners
  exit
}
read_corners
set antenna_nets [check_antennas]
puts "eco check: $antenna_nets nets break an antenna rule"

# port registers ahead of their clock
# Sign-off holds the registers on port paths to 0.5 ns (clk) and 0.6 ns (hclk) of their mean
# arrival at the slow corner. The tree can leave a small gated branch far ahead of the rest,
# so a register more than 0.25 ns (clk) or 0.35 ns (hclk) ahead gets a delay cell of its own.
# Sign-off read u_cfg_sync/held_fresh 0.514 ns ahead where this session reads 0.345 ns.
proc port_cone {nets forward} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}

proc early_port_registers {} {
  set quiet {clk hclk rst_n hresetn test_mode scan_en}
  set inputs {}
  set outputs {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in $quiet || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  set registers [dict merge [port_cone $inputs 1] [port_cone $outputs 0]]
  set early {}
  dict for {clock pins} [::clock_arrival::latencies bse_lane] {
    set limit [dict get {clk 0.25 hclk 0.35} $clock]
    set port_pins {}
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $registers $name]} {
        dict set port_pins $pin [sta::time_sta_ui [dict get $corners slow]]
      }
    }
    set values [dict values $port_pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "eco check: %d %s port registers, mean %.3f ns, earliest %.3f ns" [llength $values] $clock \
      $mean [tcl::mathfunc::min {*}$values]]
    dict for {pin latency} $port_pins {
      if {$latency < $mean - $limit} {
        lappend early $pin
        puts [format "eco check: %s at %.3f ns, %s mean %.3f ns" [get_full_name $pin] $latency $clock $mean]
      }
    }
  }
  return $early
}
set early_registers [early_port_registers]

# scan hops into a gated branch
# The tree puts a gated branch up to 1.8 ns behind the ungated registers beside it. Sign-off read
# -0.126 ns of hold on one scan hop into such a branch where this session read +0.15 ns after
# repair, so each hop whose two flops sit behind different clock gates and whose hold slack here
# is under 0.3 ns gets a delay cell in front of its scan input.
proc through_buffers {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}
proc clock_gate {flop} {
  set source [through_buffers [$flop findITerm CLK]]
  if {$source ne "" && [string match sg13g2_*lgcp* [[$source getMaster] getName]]} {
    return [$source getName]
  }
  return ""
}
set gated_hops {}
foreach flop [[ord::get_db_block] getInsts] {
  set scan_input [$flop findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set source [through_buffers $scan_input]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  if {[clock_gate $flop] ne "" && [clock_gate $flop] ne [clock_gate $source]
      && [get_property [get_pins "[$flop getName]/SCD"] slack_min] < 0.3} {
    lappend gated_hops $scan_input
  }
}
puts "eco check: [llength $gated_hops] scan hops into a gated branch"

if {![violations] && !$antenna_nets && ![llength $early_registers] && ![llength $gated_hops]} {
  puts "eco: nothing to repair, the routed database is kept"
  write_db $::env(TOP_BUILD)/6_3_eco.odb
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
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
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
foreach scan_input $gated_hops {
  set inst [$scan_input getInst]
  set location [$inst getLocation]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$scan_input getNet] getName] \
    -load_pins [get_pins "[$inst getName]/SCD"] \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name scan_hop_delay -net_name scan_hop_delay_net
}

repair_design -slew_margin 10 -cap_margin 10
# Sign-off read hold 0.06 ns worse than this session on a scan hop into a gated branch, so
# hold is repaired with 0.15 ns of margin.
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.15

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
adopt_new_cells
detailed_placement -max_displacement {3000 1000}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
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
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  save_placement
  repair_antennas sg13g2_antennanp -iterations 1
  legalize_changed_cells
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt
write_db $::env(TOP_BUILD)/6_3_eco.odb
