foreach variable {TOP_ODB BUS_PLAN} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
read_db $::env(TOP_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0
set checked 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# plan tables
# Each list-table of the plan is read by its title into a list of rows of cells.
proc read_tables {path} {
  set handle [open $path]
  set tables {}
  set title ""
  set rows {}
  set row {}
  set cell ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\.\. list-table::\s*(.*)$} $line -> name]} {
      set title [string trim $name]
      set rows {}
      continue
    }
    if {$title eq ""} {
      continue
    }
    if {[regexp {^   \* - (.*)$} $line -> text]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list [string trim $text]]
    } elseif {[regexp {^     - (.*)$} $line -> text]} {
      lappend row [string trim $text]
    } elseif {[regexp {^\s*$} $line] || [regexp {^   :} $line]} {
      continue
    } else {
      if {[llength $row]} {
        lappend rows $row
      }
      dict set tables $title [lrange $rows 1 end]
      set title ""
      set row {}
    }
  }
  if {$title ne ""} {
    if {[llength $row]} {
      lappend rows $row
    }
    dict set tables $title [lrange $rows 1 end]
  }
  close $handle
  return $tables
}

set tables [read_tables $::env(BUS_PLAN)]
foreach title {Stations {Feedthrough pins} {Top ports}} {
  if {![dict exists $tables $title] || ![llength [dict get $tables $title]]} {
    error "the bus plan has no table '$title'"
  }
}

proc strip {text} {
  return [string map {` ""} $text]
}

proc bit_name {base bits bit} {
  return [expr {$bits == 1 ? $base : "$base\[$bit\]"}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Routed shapes of a net as {layer via xMin yMin xMax yMax}.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$shape isVia] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      return [[$geometry getTechLayer] getName]
    }
  }
  return ""
}

# lanes by query, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bse_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4} {
  error "expected four bse_lane instances, found [llength $lanes]"
}

# stations
foreach row [dict get $tables Stations] {
  if {[llength $row] != 4} {
    error "unparsed station row: $row"
  }
  lassign [lmap cell $row {strip $cell}] station bus pattern place
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    incr checked
    if {[regexp {^lane (\d)$} $place -> index]} {
      if {[lindex $lanes $index] ne $inst} {
        fail "$station: [$inst getName] is not lane $index from the west"
      }
      continue
    }
    set region [$block findRegion $place]
    if {$region eq "NULL"} {
      error "no region $place for $station"
    }
    set box [lindex [$region getBoundaries] 0]
    lassign [center [$inst getBBox]] x y
    if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax] || $y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} {
      fail "$station: [$inst getName] stands outside region $place"
    }
  }
  if {!$found} {
    fail "$station: no instance matches $pattern"
  }
}

# feedthrough pins
# Every bit stands at its planned height on both edges of every lane, on the planned layer, and
# the east pin of one lane meets the west pin of the next by one two-pin net.
set lane_pins {}
foreach row [dict get $tables {Feedthrough pins}] {
  if {[llength $row] != 7} {
    error "unparsed feedthrough row: $row"
  }
  lassign [lmap cell $row {strip $cell}] field bits west east layer height pitch
  lappend lane_pins [list $west $east $bits]
  foreach lane $lanes {
    set box [$lane getBBox]
    for {set bit 0} {$bit < $bits} {incr bit} {
      set planned [expr {[$box yMin] / double($dbu) + $height + $bit * $pitch}]
      foreach {base side} [list $west west $east east] {
        set name [bit_name $base $bits $bit]
        set iterm [$lane findITerm $name]
        incr checked
        if {$iterm eq "NULL"} {
          fail "[$lane getName] has no pin $name"
          continue
        }
        set pin_box [$iterm getBBox]
        lassign [center $pin_box] x y
        if {abs($y - $planned) > 0.005} {
          fail [format "%s/%s at y %.3f, planned %.3f" [$lane getName] $name $y $planned]
        }
        if {$side eq "west" && [$pin_box xMin] - [$box xMin] > $dbu} {
          fail "[$lane getName]/$name is not on the west edge"
        }
        if {$side eq "east" && [$box xMax] - [$pin_box xMax] > $dbu} {
          fail "[$lane getName]/$name is not on the east edge"
        }
        if {[pin_layer $iterm] ne $layer} {
          fail "[$lane getName]/$name is on [pin_layer $iterm], planned $layer"
        }
      }
    }
  }
}

# On the routed top every channel net is one straight Metal5 wire at the height of its pins.
set routed [expr {[info exists ::env(BUS_PLAN_ROUTED)] && $::env(BUS_PLAN_ROUTED)}]
set longest 0.0
for {set index 0} {$index < 3} {incr index} {
  set upstream [lindex $lanes $index]
  set downstream [lindex $lanes [expr {$index + 1}]]
  foreach entry $lane_pins {
    lassign $entry west east bits
    for {set bit 0} {$bit < $bits} {incr bit} {
      set source [$upstream findITerm [bit_name $east $bits $bit]]
      set sink [$downstream findITerm [bit_name $west $bits $bit]]
      set net [$source getNet]
      incr checked
      if {$net eq "NULL" || $net ne [$sink getNet]} {
        fail "[$upstream getName]/[[$source getMTerm] getName] does not drive [$downstream getName]/[[$sink getMTerm] getName]"
        continue
      }
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        fail "channel net [$net getName] has [llength [$net getITerms]] pins, planned 2"
      }
      lassign [center [$source getBBox]] x0 y0
      lassign [center [$sink getBBox]] x1 y1
      if {abs($y1 - $y0) > 0.005} {
        fail "channel net [$net getName] bends by [expr {$y1 - $y0}] um"
      }
      set longest [expr {max($longest, abs($x1 - $x0))}]
      if {!$routed} {
        continue
      }
      set shapes [wire_shapes $net]
      if {![llength $shapes]} {
        fail "channel net [$net getName] is not routed"
        continue
      }
      foreach shape $shapes {
        lassign $shape layer via sx0 sy0 sx1 sy1
        if {$via || $layer ne "Metal5"} {
          fail "channel net [$net getName] leaves Metal5 ([expr {$via ? "via" : $layer}])"
          break
        }
        if {$sy0 / double($dbu) > $y0 || $sy1 / double($dbu) < $y0} {
          fail [format "channel net %s has a Metal5 shape off its pin height (%.3f to %.3f um)" \
            [$net getName] [expr {$sy0 / double($dbu)}] [expr {$sy1 / double($dbu)}]]
          break
        }
      }
    }
  }
}
puts [format "longest channel wire %.2f um" $longest]

# top ports
foreach row [dict get $tables {Top ports}] {
  if {[llength $row] != 4} {
    error "unparsed port row: $row"
  }
  lassign [lmap cell $row {strip $cell}] port bits side level
  for {set bit 0} {$bit < $bits} {incr bit} {
    set name [bit_name $port $bits $bit]
    set bterm [$block findBTerm $name]
    incr checked
    if {$bterm eq "NULL"} {
      fail "no port $name"
      continue
    }
    set box [$bterm getBBox]
    set on_side [dict create \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $on_side $side]} {
      fail "port $name is not on the $side edge"
    }
    if {$level eq "-"} {
      continue
    }
    lassign [split $level /] lane_name pin_base
    set lane [$block findInst $lane_name]
    set iterm [$lane findITerm [bit_name $pin_base $bits $bit]]
    if {$iterm eq "NULL"} {
      fail "$lane_name has no pin [bit_name $pin_base $bits $bit]"
      continue
    }
    lassign [center $box] x y
    lassign [center [$iterm getBBox]] x1 y1
    if {abs($y - $y1) > 0.005} {
      fail [format "port %s at y %.3f, %s at %.3f" $name $y [$iterm getName] $y1]
    }
  }
}

puts "$checked items checked, $failures failed"
if {$failures} {
  exit 1
}
