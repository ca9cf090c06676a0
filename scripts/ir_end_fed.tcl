source [file join [file dirname [info script]] common.tcl]

set report_lines {}
set failed 0

proc note {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc write_report {} {
  global report_lines
  set handle [open [file join $::env(IR_OUT) ir_end_fed.rpt] w]
  puts $handle [join $report_lines \n]
  close $handle
}

proc stop {message} {
  note "FAIL $message"
  write_report
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "missing $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc read_figure {text name path} {
  set values [regexp -all -inline "\"$name\":\\s*(\[-+0-9.eE\]+)\[,\\s\]" $text]
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 1]]} {
    stop "$path: figure $name not found exactly once"
  }
  return [lindex $values 1]
}

foreach name {IR_ODB IR_POWER IR_LANE_REPORT IR_TOP_REPORT IR_OUT IR_TECH_LEF IR_CORNER IR_VOLTAGE IR_LIMIT IR_LANE_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
file mkdir $::env(IR_OUT)
set supply $::env(IR_VOLTAGE)

# both strap ends, or one alone to see a chip that feeds only one edge
set ends [expr {[info exists ::env(IR_ENDS)] ? $::env(IR_ENDS) : "west east"}]
if {![llength $ends] || [llength [lsearch -all -not -regexp $ends {^(west|east)$}]]} {
  stop "IR_ENDS must name west, east or both, not '$ends'"
}
set limit $::env(IR_LIMIT)

# Both power runs must be of the corner whose supply is used here.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C}
if {![dict exists $corner_names $::env(IR_CORNER)]} {
  stop "IR_CORNER must be slow or typ, not '$::env(IR_CORNER)'"
}
set corner_name [dict get $corner_names $::env(IR_CORNER)]
foreach report [list $::env(IR_LANE_REPORT) $::env(IR_TOP_REPORT)] {
  if {![regexp {mode \S+, corner ([A-Za-z0-9_]+)\"} [read_text $report] -> power_corner]} {
    stop "$report: no corner in its power check"
  }
  if {$power_corner ne $corner_name} {
    stop "$report: power at $power_corner, not $corner_name"
  }
}

# lane figures
set lane_text [read_text $::env(IR_LANE_REPORT)]
set lane_power [expr {[read_figure $lane_text power_mw $::env(IR_LANE_REPORT)] / 1000.0}]
set lane_drop [read_figure $lane_text ir_drop_pct $::env(IR_LANE_REPORT)]

# instance power
set power_lines [split [string trimright [read_text $::env(IR_POWER)] \n] \n]
set header [split [lindex $power_lines 0] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  stop "$::env(IR_POWER): no instance or total_w column"
}
set watts [dict create]
set row 1
foreach line [lrange $power_lines 1 end] {
  incr row
  set fields [split $line \t]
  set value [lindex $fields $power_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
    stop "$::env(IR_POWER) line $row unread: $line"
  }
  dict set watts [lindex $fields $name_column] $value
}
if {![dict size $watts]} {
  stop "$::env(IR_POWER) has no instances"
}
if {[dict size $watts] != $row - 1} {
  stop "$::env(IR_POWER) names an instance more than once"
}

# kit resistances
# Only the LAYER sections of the kit's tech LEF are read, not its via definitions, so each
# routing layer gets its RPERSQ and each cut layer its resistance per cut.
set resistances [dict create]
set section ""
foreach line [split [read_text $::env(IR_TECH_LEF)] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set section $layer
  } elseif {$section ne "" && [regexp "^END\\s+$section\\s*$" $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set resistances $section $value
  }
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set used_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set resistance_text {}
foreach layer $used_layers {
  if {![dict exists $resistances $layer]} {
    stop "$::env(IR_TECH_LEF): no resistance for $layer"
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    stop "no layer $layer in the database"
  }
  $tech_layer setResistance [dict get $resistances $layer]
  lappend resistance_text "$layer [dict get $resistances $layer]"
}
set top_layer [$tech findLayer TopMetal2]

# instance power onto the database
set matched 0
set lanes 0
set lane_names [dict create]
set total_power 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    stop "[$inst getName] has no row in $::env(IR_POWER)"
  }
  set power [dict get $watts $name]
  dict unset watts $name
  if {[[$inst getMaster] getName] eq $::env(IR_LANE_CELL)} {
    set power $lane_power
    dict set lane_names [$inst getName] 1
    incr lanes
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_power [expr {$total_power + $power}]
  incr matched
}
if {[dict size $watts]} {
  stop "[dict size $watts] rows of $::env(IR_POWER) match no instance, first [lindex [dict keys $watts] 0]"
}
if {!$lanes} {
  stop "no $::env(IR_LANE_CELL) instance in $::env(IR_ODB)"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

note "end-fed static drop of [$block getName] at $supply V, $::env(IR_CORNER) corner"
note "database $::env(IR_ODB)"
note [format "power %.2f mW: %d instances from %s, %d x %s at %.2f mW from %s" [expr {$total_power * 1000}] \
  [expr {$matched - $lanes}] $::env(IR_POWER) $lanes $::env(IR_LANE_CELL) [expr {$lane_power * 1000}] $::env(IR_LANE_REPORT)]
note "ohm per square and per cut from $::env(IR_TECH_LEF): [join $resistance_text {, }]"

set results {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name"
  }

  # strap ends
  if {[catch {supply_straps $net $top_layer} straps]} {
    stop $straps
  }
  if {![llength $straps]} {
    stop "$net_name has no TopMetal2 straps"
  }

  # Every pin shape becomes plain metal, and the end squares become the only pins, because
  # the solver holds every node under a pin of the net at the supply voltage.
  set pin_wire [odb::dbSWire_create $net ROUTED]
  set first_bterm ""
  foreach bterm [$net getBTerms] {
    if {$first_bterm eq ""} {
      set first_bterm $bterm
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if {$first_bterm eq ""} {
    stop "$net_name has no pins"
  }
  set source_pin [odb::dbBPin_create $first_bterm]
  set west_ends {}
  set east_ends {}
  foreach strap $straps {
    lassign $strap west y_low east y_high
    set side [expr {$y_high - $y_low}]
    if {"west" in $ends} {
      odb::dbBox_create $source_pin $top_layer $west $y_low [expr {$west + $side}] $y_high
    }
    if {"east" in $ends} {
      odb::dbBox_create $source_pin $top_layer [expr {$east - $side}] $y_low $east $y_high
    }
    lappend west_ends [expr {$west / double($dbu)}]
    lappend east_ends [expr {$east / double($dbu)}]
  }
  $source_pin setPlacementStatus FIRM
  set west_ends [lsort -unique -real $west_ends]
  set east_ends [lsort -unique -real $east_ends]
  note [format "%s sources: %d squares of %.2f um on TopMetal2 at the %s ends of %d straps, west ends at x = %s um, east ends at x = %s um" \
    $net_name [expr {[llength $ends] * [llength $straps]}] [expr {$side / double($dbu)}] [join $ends " and "] [llength $straps] \
    [join $west_ends {, }] [join $east_ends {, }]]

  # solve
  set voltage_file [file join $::env(IR_OUT) $net_name.voltage.csv]
  file delete $voltage_file
  utl::teeStringBegin
  set code [catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]
  set log [utl::teeStringEnd]
  if {$code} {
    stop "$net_name analysis: $message"
  }
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $log -> solver_drop]
      || ![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $log -> solver_power]} {
    stop "$net_name analysis: no IR report"
  }
  if {![regexp "All shapes on net $net_name are connected" $log]} {
    stop "$net_name analysis: the grid is not reported connected"
  }
  if {abs($solver_power - $total_power) > 0.01 * $total_power} {
    stop [format "%s analysis: solver power %.4g W, %.4g W assigned" $net_name $solver_power $total_power]
  }

  # worst terminals
  # A lane is one terminal to the solver, placed at the centre of its pins, so the worst
  # terminal among the top's own cells is kept apart.
  set terminal_lines [split [string trimright [read_text $voltage_file] \n] \n]
  if {[lindex $terminal_lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "$voltage_file: unexpected header"
  }
  set worst [dict create lane {-1.0 {}} cell {-1.0 {}}]
  foreach line [lrange $terminal_lines 1 end] {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
      stop "$voltage_file: unread line $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    set inst_name [join [lrange $fields 0 end-5] ,]
    set kind [expr {[dict exists $lane_names $inst_name] ? "lane" : "cell"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop [format "%s/%s (%s, %s)" $inst_name [lindex $fields end-4] \
        [lindex $fields end-2] [lindex $fields end-1]]]
    }
  }
  lassign [dict get $worst lane] lane_worst lane_place
  lassign [dict get $worst cell] cell_worst cell_place
  if {$lane_worst < 0 || $cell_worst < 0} {
    stop "$voltage_file lacks lane or cell terminals"
  }
  if {$lane_worst >= $cell_worst} {
    set worst_drop $lane_worst
    set worst_place $lane_place
  } else {
    set worst_drop $cell_worst
    set worst_place $cell_place
  }

  # The solver's worst node can lie on a strap away from any terminal, so the larger of
  # the two is taken.
  set top_drop [expr {max($solver_drop, $worst_drop)}]
  set top_pct [expr {100.0 * $top_drop / $supply}]
  set sum_pct [expr {$top_pct + $lane_drop}]
  set verdict [expr {$sum_pct <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend results [list $verdict $net_name $top_drop $top_pct $sum_pct $worst_place $solver_drop $cell_place $cell_worst]
}

note ""
note [format "%-6s  %-4s  %11s  %6s  %6s  %6s  %7s  %s" result rail "top mV" "top %" "lane %" "sum %" "limit %" "worst terminal"]
foreach result $results {
  lassign $result verdict net_name top_drop top_pct sum_pct worst_place
  note [format "%-6s  %-4s  %11.2f  %6.3f  %6.3f  %6.3f  %7.1f  %s" $verdict $net_name \
    [expr {$top_drop * 1000}] $top_pct $lane_drop $sum_pct $limit $worst_place]
}
note ""
foreach result $results {
  lassign $result verdict net_name top_drop top_pct sum_pct worst_place solver_drop cell_place cell_worst
  note [format "%s worst node of the grid %.2f mV, worst terminal of the top's own cells %.2f mV at %s" $net_name \
    [expr {$solver_drop * 1000}] [expr {$cell_worst * 1000}] $cell_place]
}
foreach result $results {
  lassign $result verdict net_name top_drop top_pct sum_pct
  note [format "%s end-fed drop %s: top %.3f%% + lane %.3f%% = %.3f%% (limit %.1f%%)" $verdict $net_name $top_pct $lane_drop $sum_pct $limit]
}
write_report
if {$failed} {
  exit 1
}
