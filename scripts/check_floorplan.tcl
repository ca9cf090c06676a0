# usage: CHECK_ODB=file CHECK_STAGE=floorplan|global|placed openroad -exit -no_init scripts/check_floorplan.tcl

set odb_file $::env(CHECK_ODB)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global placed}} { error "CHECK_STAGE must be floorplan, global or placed" }
if {![file exists $odb_file]} { error "missing $odb_file" }
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "ok   $message" }
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# flow settings against the specification's targets
set settings {}
set config [open flow/lane/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $config
foreach {key expected} {LANE_UTILIZATION 0.52 LANE_ASPECT 1.2 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $key]} {
    fail "flow/lane/config.mk sets no $key"
  } elseif {[dict get $settings $key] ne $expected} {
    fail "$key is [dict get $settings $key], not $expected"
  } else {
    pass "$key $expected"
  }
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 1.2) > 0.001} { fail "die aspect [format %.4f $aspect]" } else { pass "die aspect [format %.4f $aspect]" }
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set text [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$stage eq "floorplan" && abs($utilization - 0.52) > 0.01} {
  fail "$text at floorplan, target 52 +- 1%"
} elseif {$stage ne "floorplan" && ($utilization < 0.51 || $utilization > 0.62)} {
  fail "$text after placement, outside 51 to 62%"
} else {
  pass "$text at $stage"
}

# sram column: order from the south, orientation, west edge
set planned {
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram0. MX
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram1. R0
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram_even. MX
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram_odd. R0
}
set column {}
foreach {master_name part orientation} $planned {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$part*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master_name named *$part*"
    continue
  }
  set inst [lindex $found 0]
  lappend column $inst
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], planned $orientation"
  } else {
    pass "[$inst getName] $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is [$inst getPlacementStatus]" }
  set box [$inst getBBox]
  set strip [um [expr {[$box xMin] - [$core xMin]}]]
  if {$strip < 19.0 || $strip > 22.0} { fail "[$inst getName] stands [format %.2f $strip] um from the core's west edge" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fail "[$inst getName] is off the manufacturing grid" }
}
for {set i 1} {$i < [llength $column]} {incr i} {
  set below [[lindex $column [expr {$i - 1}]] getBBox]
  set above [[lindex $column $i] getBBox]
  if {[$below yMax] > [$above yMin]} {
    fail "[[lindex $column $i] getName] is not above [[lindex $column [expr {$i - 1}]] getName] or overlaps it"
  }
}

# keep-outs: a blockage over each macro and its halo, and no cell inside
set halo 4.0
foreach inst $column {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo * $dbu && [$area yMin] <= [$box yMin] - $halo * $dbu &&
        [$area xMax] >= [$box xMax] + $halo * $dbu && [$area yMax] >= [$box yMax] + $halo * $dbu} {
      set covered 1
    }
  }
  if {!$covered} { fail "no keep-out of $halo um around [$inst getName]" } else { pass "keep-out around [$inst getName]" }
  # global placement is not legal yet, so only a legal placement is held to the keep-outs
  if {$stage ne "placed"} continue
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo * $dbu && [$cell xMin] < [$box xMax] + $halo * $dbu &&
        [$cell yMax] > [$box yMin] - $halo * $dbu && [$cell yMin] < [$box yMax] + $halo * $dbu} {
      incr intruders
    }
  }
  if {$intruders} { fail "$intruders cells inside the keep-out of [$inst getName]" }
}

# pins: sides, layers and equal heights across the lane
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set pin [lindex $pins 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]]
}
set edge_counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shape [pin_box $name]
  if {![llength $shape]} { fail "$name has no pin"; continue }
  lassign $shape layer x1 y1 x2 y2 status
  if {[regexp {^(sin|rin)_} $name]} {
    set side west
  } elseif {[regexp {^(sout|rout)_} $name]} {
    set side east
  } else {
    set side north
  }
  switch $side {
    west { set on_side [expr {$x1 == [$die xMin]}] }
    east { set on_side [expr {$x2 == [$die xMax]}] }
    north { set on_side [expr {$y2 == [$die yMax]}] }
  }
  if {!$on_side} { fail "$name is not on the $side edge" }
  if {$side ne "north" && $layer ne "Metal5"} { fail "$name is on $layer, not Metal5" }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "$name is on $layer" }
  dict incr edge_counts $side
  if {$side eq "west"} {
    regsub {^sin_} $name sout_ partner
    regsub {^rin_} $partner rout_ partner
    set other [pin_box $partner]
    if {![llength $other]} {
      fail "$name has no partner $partner"
    } elseif {[lindex $other 2] != $y1 || [lindex $other 4] != $y2} {
      fail "$name and $partner stand at different heights"
    }
  }
}
pass "pins: [dict get $edge_counts west] west, [dict get $edge_counts east] east, [dict get $edge_counts north] north"

# bus pins lie over the window srams, and no Metal5 strap crosses their bands
if {[llength $column] == 4} {
  foreach {prefix inst} [list sin [lindex $column 0] rin [lindex $column 1]] {
    set box [$inst getBBox]
    foreach bterm [$block getBTerms] {
      if {![string match "${prefix}_*" [$bterm getName]]} continue
      lassign [pin_box [$bterm getName]] layer x1 y1 x2 y2
      if {$y1 < [$box yMin] || $y2 > [$box yMax]} { fail "[$bterm getName] is not over [$inst getName]" }
    }
  }
}
set bus_low {}
set bus_high {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(sin|rin)_} [$bterm getName]]} continue
  lassign [pin_box [$bterm getName]] layer x1 y1 x2 y2
  lappend bus_low $y1
  lappend bus_high $y2
}
set straps_in_bands 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne "Metal5"} continue
      foreach low $bus_low high $bus_high {
        if {[$box yMax] > $low && [$box yMin] < $high} { incr straps_in_bands; break }
      }
    }
  }
}
if {$straps_in_bands} { fail "$straps_in_bands Metal5 straps cross bus pins" } else { pass "bus bands free of Metal5 straps" }

# routing layers: no signal shape above Metal5
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
  }
}
if {$high_wires} { fail "$high_wires signal shapes above Metal5" } else { pass "no signal above Metal5" }

# scan: every flop is a scan flop but the reset-tree registers and synchronizer first stages
if {$stage ne "floorplan"} {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name]} { incr scan; continue }
    if {![string match sg13g2_df* $master_name]} continue
    set constant 0
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set constant 1 }
      }
    }
    if {!$constant && ![string match "*stage1*" [$inst getName]]} { lappend plain [$inst getName] }
  }
  if {[llength $plain]} {
    fail "[llength $plain] flops outside the chains, first [lindex $plain 0]"
  } elseif {!$scan} {
    fail "no scan flops"
  } else {
    pass "$scan scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $odb_file"
  exit 1
}
puts "check_floorplan: $odb_file passes"
