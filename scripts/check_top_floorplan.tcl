# usage: CHECK_ODB=file CHECK_STAGE=scan|final openroad -exit -no_init scripts/check_top_floorplan.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  error "CHECK_ODB is not set or missing"
}
set stage $::env(CHECK_STAGE)
if {$stage ni {scan final}} {
  error "CHECK_STAGE must be scan or final"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# lanes in a row
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bse_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4} {
  fail "[llength $lanes] bse_lane instances, not 4"
}
set master [[lindex $lanes 0] getMaster]
set aspect [expr {double([$master getHeight]) / [$master getWidth]}]
if {abs($aspect - 1.2) > 0.001} {
  fail [format "lane aspect %.4f, not 1.2" $aspect]
} else {
  pass [format "lane %.2f x %.2f um, aspect %.4f" [um [$master getWidth]] [um [$master getHeight]] $aspect]
}
set names {}
foreach lane $lanes {
  lappend names [$lane getName]
  if {[$lane getOrient] ne "R0"} {
    fail "[$lane getName] in orientation [$lane getOrient]"
  }
}
if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fail "lanes from west to east are $names"
} else {
  pass "lanes from west to east: $names, all R0"
}

# channels between neighbours
# The specification allows plain channels of at most 25 um, with no cell in them.
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east [[lindex $lanes $index] getBBox]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  if {[$east yMin] != [$west yMin]} {
    fail "lane $index does not stand level with lane [expr {$index - 1}]"
  }
  if {$channel > 25.0 || $channel <= 0.0} {
    fail [format "channel %d is %.2f um wide" $index $channel]
  } else {
    pass [format "channel %d is %.2f um wide" $index $channel]
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
      incr inside
    }
  }
  if {$inside} {
    fail "channel $index holds $inside cells"
  }
}

# regions
# The columns and the register region were sized for 52% of the top's own cells at the RTL freeze
# of Release 1.0, with every flop at the area of its scan twin, and the outline has been kept
# since. A later netlist may fill the west column and the register region to between 50% and
# 53%, and the east column may hold less, since its width is kept for the record's wires. A
# station region is sized for 45% of its cells, because port buffers, clock buffers and hold
# cells join it later, so it may hold at most 46%. Each column is judged as a whole, with the
# stations that it holds. The rule is judged once the flops are replaced, and later stages only
# report.
set columns {west {west sum_input sum_bus} east {result_register east} registers {registers} north {north}}
set stations {sum_input sum_bus result_register}
set region_used [dict create]
set region_area [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set used 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {[string match sg13g2_fill_* [$master getName]]} {
        continue
      }
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set name [$region getName]
  dict set region_used $name $used
  dict set region_area $name $area
  set fill [expr {$used / $area}]
  set text [format "region %s %.2f x %.2f um, fill %.1f%%" $name [um [$box getDX]] [um [$box getDY]] [expr {100 * $fill}]]
  if {$stage eq "scan" && $name in $stations && $fill > 0.46} {
    fail "$text, over 46%"
  } else {
    pass $text
  }
}
dict for {column names} $columns {
  set used 0.0
  set area 0.0
  foreach name $names {
    if {![dict exists $region_area $name]} {
      fail "column $column: no region $name"
      continue
    }
    set used [expr {$used + [dict get $region_used $name]}]
    set area [expr {$area + [dict get $region_area $name]}]
  }
  set fill [expr {$used / $area}]
  set text [format "column %s (%s), fill %.1f%%" $column [join $names ", "] [expr {100 * $fill}]]
  if {$stage eq "scan" && ($fill > 0.53 || ($fill < 0.50 && $column in {west registers}))} {
    fail "$text, not 50% to 53%"
  } else {
    pass $text
  }
}

# port sides
set die [$block getDieArea]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[string match sum_* $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match res_* $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side north
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    fail "port $name is not on the $side edge"
  }
}
pass "port sides: sum_* west, res_* east, the rest north"

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "0 failed"
