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
if {![violations] && !$antenna_nets} {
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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.05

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
