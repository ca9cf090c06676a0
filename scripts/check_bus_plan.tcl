foreach variable {TOP_ODB BUS_PLAN} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set routed [expr {[info exists ::env(BUS_PLAN_ROUTED)] && $::env(BUS_PLAN_ROUTED)}]
if {$routed && ![info exists ::env(LANE_ODB)]} {
  error "LANE_ODB is not set, and the routed check measures the segments inside the lane on it"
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
# Each list-table of the plan is read by its title into a list of rows of cells. A cell may
# run on over several lines.
proc read_tables {path} {
  set handle [open $path]
  set tables {}
  set title ""
  set rows {}
  set row {}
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
    } elseif {[llength $row] && [regexp {^       (\S.*)$} $line -> text]} {
      lset row end "[lindex $row end] [string trim $text]"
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
foreach title {Stations Segments {Feedthrough pins} {Top ports}} {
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

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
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

# regions
# A region keeps its name and boundaries on the routed top, where its group is gone.
proc region_boxes {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    return {}
  }
  return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "x [microns $x0] to [microns $x1], y [microns $y0] to [microns $y1]"
}

# stations
# A station's extent is that of its registers. Its reset ties are added after placement and
# join the region nearest to them, which can be the neighbouring station's.
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

foreach row [dict get $tables Stations] {
  incr checked
  if {[llength $row] != 4} {
    fail "unparsed station row: $row"
    continue
  }
  lassign [lmap cell $row {strip $cell}] station bus pattern place
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ([[$inst getMaster] isBlock] || [is_register $inst])} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    fail "$station: no instance matches $pattern"
    continue
  }
  if {[regexp {^lane (\d)$} $place -> index]} {
    foreach inst $insts {
      set box [$inst getBBox]
      set verdict [expr {[lindex $lanes $index] eq $inst ? "PASS" : "FAIL"}]
      puts "station $station: [$inst getName] at [box_text [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]], lane $index, $verdict"
      if {$verdict eq "FAIL"} {
        fail "$station: [$inst getName] is not lane $index from the west"
      }
    }
    continue
  }
  set boxes [lmap inst $insts {$inst getBBox}]
  set extent [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
  set regions [region_boxes $place]
  if {![llength $regions]} {
    puts "station $station: [llength $insts] instances, [box_text $extent], region $place missing, FAIL"
    fail "$station: no region $place"
    continue
  }
  set outside {}
  foreach inst $insts box $boxes {
    set inside 0
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside [$inst getName]
    }
  }
  puts "station $station: [llength $insts] instances, [box_text $extent], region $place [box_text [lindex $regions 0]],\
    [expr {[llength $outside] ? "FAIL" : "PASS"}]"
  if {[llength $outside]} {
    fail "$station: [llength $outside] of [llength $insts] instances lie outside region $place, [lindex $outside 0] first"
  }
}

# feedthrough pins
# Every bit stands at its planned height on both edges of every lane, on the planned layer, and
# the east pin of one lane meets the west pin of the next by one two-pin net.
set lane_pins {}
foreach row [dict get $tables {Feedthrough pins}] {
  if {[llength $row] != 7} {
    incr checked
    fail "unparsed feedthrough row: $row"
    continue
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
set longest 0.0
for {set index 0} {$index < 3} {incr index} {
  set upstream [lindex $lanes $index]
  set downstream [lindex $lanes [expr {$index + 1}]]
  foreach entry $lane_pins {
    lassign $entry west east bits
    for {set bit 0} {$bit < $bits} {incr bit} {
      set source [$upstream findITerm [bit_name $east $bits $bit]]
      set sink [$downstream findITerm [bit_name $west $bits $bit]]
      incr checked
      if {$source eq "NULL" || $sink eq "NULL"} {
        continue
      }
      set net [$source getNet]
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
    incr checked
    fail "unparsed port row: $row"
    continue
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

# segment tracing
proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}


# a buffer, inverter or hold cell: one signal input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc parse_end {text} {
  if {![regexp {^(ports|registers|pins) (.*)$} $text -> kind rest]} {
    return {}
  }
  set patterns [regexp -all -inline {`[^`]+`} $rest]
  if {![llength $patterns]} {
    return {}
  }
  return [list $kind [lmap pattern $patterns {strip $pattern}]]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the terms that an end names, as drivers or as loads
proc end_terms {block end role} {
  lassign $end kind patterns
  set terms {}
  switch $kind {
    ports {
      foreach bterm [$block getBTerms] {
        set direction [$bterm getIoType]
        if {[matches $patterns [$bterm getName]] && (($role eq "driver") == ($direction eq "INPUT"))} {
          lappend terms $bterm
        }
      }
    }
    pins {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![matches $patterns [term_name $iterm]]} {
            continue
          }
          if {($role eq "driver") == [$iterm isOutputSignal]} {
            lappend terms $iterm
          }
        }
      }
    }
    registers {
      foreach inst [$block getInsts] {
        if {![matches $patterns [$inst getName]] || ![is_register $inst]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {$role eq "driver" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend terms $iterm
          }
        }
      }
    }
  }
  return $terms
}

proc is_load_end {end term} {
  lassign $end kind patterns
  if {[string match *dbBTerm* $term]} {
    return [expr {$kind eq "ports" && [matches $patterns [$term getName]]}]
  }
  set inst [$term getInst]
  switch $kind {
    pins {
      return [expr {[[$inst getMaster] isBlock] && [matches $patterns [term_name $term]]}]
    }
    registers {
      return [expr {[matches $patterns [$inst getName]] && [is_register $inst]}]
    }
  }
  return 0
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# A net belongs to the segment where it leads to a load through cells without a clock pin. It
# is recorded with the load pins that lead on.
proc visit {net} {
  upvar #0 trace trace
  if {[dict exists $trace state $net]} {
    return [expr {[dict get $trace state $net] eq "on"}]
  }
  dict set trace state $net busy
  set on_path {}
  foreach load [net_loads $net] {
    if {[is_load_end [dict get $trace to] $load]} {
      lappend on_path $load
      dict set trace reached $load 1
      continue
    }
    if {[string match *dbBTerm* $load]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      continue
    }
    set leads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [visit [$output getNet]]} {
        set leads 1
      }
    }
    if {$leads} {
      lappend on_path $load
    }
  }
  if {[llength $on_path]} {
    dict set trace state $net on
    dict set trace nets $net $on_path
    return 1
  }
  dict set trace state $net off
  return 0
}

# pin boxes as {layer xMin yMin xMax yMax}
proc term_boxes {term} {
  set boxes {}
  if {[string match *dbBTerm* $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }
  set box [$term getBBox]
  foreach mpin [[$term getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend boxes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $boxes]
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# route graph
# The router stores every wire and via of a net as a path of its own, so the graph joins them
# where their end points meet and splits a wire where another one ends on it. Each pin of the
# net is a node joined to the route's points on it, on its own layers where there are any,
# because a route may pass through a pin's metal.
proc route_graph {net} {
  set wires {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    set layer [[$path cget -layer] getName]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      set next_layer [[$path_shape cget -layer] getName]
      if {[[$path_shape cget -shape] isVia]} {
        lappend vias [list $x $y $layer $next_layer]
      } elseif {$next_x != $x || $next_y != $y} {
        lappend wires [list $layer [expr {min($x, $next_x)}] [expr {min($y, $next_y)}] \
          [expr {max($x, $next_x)}] [expr {max($y, $next_y)}]]
      }
      set x $next_x
      set y $next_y
      set layer $next_layer
    }
  }
  set points {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    dict lappend points $layer [list $x0 $y0] [list $x1 $y1]
  }
  foreach via $vias {
    lassign $via x y layer0 layer1
    dict lappend points $layer0 [list $x $y]
    dict lappend points $layer1 [list $x $y]
  }
  dict for {layer list} $points {
    dict set points $layer [lsort -unique $list]
  }
  set edges {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    set stops {}
    foreach point [dict get $points $layer] {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend stops $point
      }
    }
    set stops [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $stops]
    for {set index 1} {$index < [llength $stops]} {incr index} {
      lassign [lindex $stops [expr {$index - 1}]] ax ay
      lassign [lindex $stops $index] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      set direction [expr {$ay == $by ? "east-west" : "north-south"}]
      dict lappend edges "$ax,$ay,$layer" [list "$bx,$by,$layer" $length $layer $direction]
      dict lappend edges "$bx,$by,$layer" [list "$ax,$ay,$layer" $length $layer $direction]
    }
  }
  foreach via $vias {
    lassign $via x y layer0 layer1
    dict lappend edges "$x,$y,$layer0" [list "$x,$y,$layer1" 0 "" via]
    dict lappend edges "$x,$y,$layer1" [list "$x,$y,$layer0" 0 "" via]
  }
  set nodes [dict keys $edges]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set boxes [term_boxes $term]
    foreach own {1 0} {
      set found 0
      foreach node $nodes {
        lassign [split $node ,] x y layer
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {(!$own || $layer eq $box_layer) && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict lappend edges $term [list $node 0 "" pin]
            dict lappend edges $node [list $term 0 "" pin]
            set found 1
            break
          }
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $edges
}

# shortest routed distance from the driver's pin to every node
proc route_distances {edges source} {
  set distance [dict create $source 0]
  set previous {}
  set queue [list $source]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set here [dict get $distance $node]
    foreach edge [dict get $edges $node] {
      lassign $edge other length
      set there [expr {$here + $length}]
      if {![dict exists $distance $other] || $there < [dict get $distance $other]} {
        dict set distance $other $there
        dict set previous $other [list $node $edge]
        lappend queue $other
      }
    }
  }
  return [list $distance $previous]
}

# planned layers
proc planned_layers {text} {
  if {[regexp {Metal(\d) to Metal(\d)} $text -> low high]} {
    set layers {}
    for {set index $low} {$index <= $high} {incr index} {
      lappend layers Metal$index
    }
    return $layers
  }
  return [lsort -unique [regexp -all -inline {Metal\d} $text]]
}

# Where only horizontal layers are planned, north-south runs take the vertical layers they must,
# and only the east-west runs are judged.
proc off_layer {layers layer direction} {
  if {![llength $layers] || $direction in {via pin} || $layer in $layers} {
    return 0
  }
  set vertical 0
  foreach planned $layers {
    if {$planned in {Metal2 Metal4 TopMetal1}} {
      set vertical 1
    }
  }
  return [expr {$vertical || $direction eq "east-west"}]
}

# routed length to each load, and the longest straight run off the planned layers on the way
proc measure_net {net loads layers} {
  upvar #0 measured measured
  set edges [route_graph $net]
  if {![llength $edges]} {
    return [list route "net [$net getName] is not routed"]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list route "net [$net getName] has no driver"]
  }
  if {![dict exists $edges $driver]} {
    return [list route "the route of [$net getName] does not reach its driver [term_name $driver]"]
  }
  set total 0
  dict for {node list} $edges {
    foreach edge $list {
      if {[lindex $edge 3] in {east-west north-south}} {
        incr total [lindex $edge 1]
      }
    }
  }
  dict set measured total $net [expr {$total / 2.0 / $::dbu}]
  lassign [route_distances $edges $driver] distance previous
  set misses {}
  set worst 0.0
  foreach load $loads {
    if {![dict exists $distance $load]} {
      lappend misses route "the route of [$net getName] does not reach [term_name $load]"
      continue
    }
    dict set measured length $load [expr {[dict get $distance $load] / double($::dbu)}]
    set node $load
    set run 0
    set run_key ""
    while {[dict exists $previous $node]} {
      lassign [dict get $previous $node] node edge
      lassign $edge other length layer direction
      if {![off_layer $layers $layer $direction]} {
        set run 0
        set run_key ""
        continue
      }
      lassign [split $node ,] x y
      set key [list $layer $direction [expr {$direction eq "east-west" ? $y : $x}]]
      if {$key ne $run_key} {
        set run 0
        set run_key $key
      }
      set run [expr {$run + $length}]
      set worst [expr {max($worst, $run / double($::dbu))}]
    }
  }
  dict set measured off $net $worst
  return $misses
}

# Routed length from the segment's driver to a pin through the repeaters of its bus wire, as
# {length driver fanout}. Fanout counts the nets on the way that have more than one load.
proc arrival {term repeaters nets} {
  upvar #0 measured measured
  set length [dict get $measured length $term]
  set net [$term getNet]
  set fanout [expr {[llength [dict get $nets $net]] > 1}]
  set driver [net_driver $net]
  while {![string match *dbBTerm* $driver] && [dict exists $repeaters [$driver getInst]]} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $measured length $iterm]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set length [expr {$length + [dict get $measured length $input]}]
    set net [$input getNet]
    incr fanout [expr {[llength [dict get $nets $net]] > 1}]
    set driver [net_driver $net]
  }
  return [list $length $driver $fanout]
}

# whether the boxes cover a rectangle
proc covered {rect boxes} {
  set left [list $rect]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set pieces {}
    foreach piece $left {
      lassign $piece x0 y0 x1 y1
      if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
        lappend pieces $piece
        continue
      }
      if {$x0 < $bx0} {
        lappend pieces [list $x0 $y0 $bx0 $y1]
      }
      if {$x1 > $bx1} {
        lappend pieces [list $bx1 $y0 $x1 $y1]
      }
      set cx0 [expr {max($x0, $bx0)}]
      set cx1 [expr {min($x1, $bx1)}]
      if {$y0 < $by0} {
        lappend pieces [list $cx0 $y0 $cx1 $by0]
      }
      if {$y1 > $by1} {
        lappend pieces [list $cx0 $by1 $cx1 $y1]
      }
    }
    set left $pieces
  }
  return [expr {![llength $left]}]
}

# Every miss counts as a failure, and the first five of each kind are shown.
proc report_misses {segment misses} {
  set kinds {}
  foreach {kind message} $misses {
    dict lappend kinds $kind $message
  }
  dict for {kind messages} $kinds {
    foreach message [lrange $messages 0 4] {
      fail "$segment: $message"
    }
    if {[llength $messages] > 5} {
      incr ::failures [expr {[llength $messages] - 5}]
      puts "FAIL $segment: [expr {[llength $messages] - 5}] more $kind failures"
    }
  }
}

# bars
set detour_ratio 1.25
set detour_allowance 125.0
set off_layer_limit 75.0

# The cut rows beside a lane and the die's margin belong to no region, so an area takes them in:
# the band starts 12.66 um above the lane row, its 10.08 um halo rounded up to whole rows.
set gap [expr {round(12.66 * $dbu)}]

# segments
set lane_block ""
if {[info exists ::env(LANE_ODB)]} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(LANE_ODB)
  set lane_block [[$lane_db getChip] getBlock]
}

foreach row [dict get $tables Segments] {
  incr checked
  if {[llength $row] != 6} {
    fail "unparsed segment row: $row"
    continue
  }
  lassign $row segment from_text to_text length_text layer_text repeaters_text
  set segment [strip $segment]
  set level top
  foreach text [list $from_text $to_text] {
    if {[string match "lane *" $text]} {
      set level lane
    }
  }
  set from [parse_end [regsub {^lane } $from_text ""]]
  set to [parse_end [regsub {^lane } $to_text ""]]
  set bar ""
  set area_name ""
  set area {}
  if {[regexp {^up to ([\d.,]+)} $length_text -> bar]} {
    set bar [string map {, ""} $bar]
  } elseif {[regexp {^inside the ([^(]+?)\s*(\((.*)\))?$} $length_text -> area_name -> area_regions]} {
    set area [lmap name [regexp -all -inline {`[^`]+`} $area_regions] {strip $name}]
  }
  if {![llength $from] || ![llength $to] || ($bar eq "" && ($area_name eq "" || ($level eq "top" && ![llength $area])))} {
    fail "unparsed segment row: $segment"
    continue
  }
  set layers [planned_layers $layer_text]
  set pin_buffer ""
  regexp {`(sg13g2_\w+)`[^`]*up to ([\d.]+) um} $repeaters_text -> pin_buffer pin_buffer_bar

  if {$level eq "lane"} {
    if {$lane_block eq ""} {
      puts "segment $segment: inside the lane, not measured without the lane database"
      continue
    }
    set on_block $lane_block
  } else {
    set on_block $block
  }

  # trace
  set trace [dict create to $to state {} nets {} reached {}]
  set misses {}
  set drivers [end_terms $on_block $from driver]
  foreach term $drivers {
    set net [$term getNet]
    if {$net eq "NULL"} {
      lappend misses trace "[term_name $term] has no net"
      continue
    }
    if {![visit $net] && [lindex $from 0] ne "registers"} {
      lappend misses trace "[term_name $term] reaches no load of the segment"
    }
  }
  if {![llength $drivers]} {
    lappend misses trace "no driver matches [lindex $from 1]"
  }
  if {[lindex $to 0] ne "registers"} {
    set loads [end_terms $on_block $to load]
    if {![llength $loads]} {
      lappend misses trace "no pin matches [lindex $to 1]"
    }
    foreach term $loads {
      if {![dict exists $trace reached $term]} {
        lappend misses trace "[term_name $term] is not reached from [lindex $from 1]"
      }
    }
  }
  set nets [dict get $trace nets]

  # bus wires
  # A bus wire ends at a load, at a logic cell (a select in front of a station) or at a repeater
  # that fans out. The nets beyond it are held to the bars only where the segment has an area.
  set bus_nets {}
  set repeaters {}
  set queue {}
  foreach term $drivers {
    set net [$term getNet]
    if {$net ne "NULL" && [dict exists $nets $net]} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $bus_nets $net]} {
      continue
    }
    dict set bus_nets $net [dict get $nets $net]
    foreach load [dict get $nets $net] {
      if {[string match *dbBTerm* $load] || [is_load_end $to $load] || ![is_repeater [$load getInst]]} {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && [dict exists $nets $next] && [llength [dict get $nets $next]] == 1} {
          dict set repeaters [$load getInst] 1
          lappend queue $next
        }
      }
    }
  }
  if {![dict size $nets]} {
    lappend misses trace "no net runs from [lindex $from 1] to [lindex $to 1]"
  }
  if {!$routed} {
    incr checked [dict size $nets]
    puts "segment $segment: [dict size $nets] nets traced, [expr {[llength $misses] ? "FAIL" : "not measured on the placed top"}]"
    report_misses $segment $misses
    continue
  }

  # area of the segment
  set boxes {}
  if {$bar eq ""} {
    if {$level eq "lane"} {
      set lane_die [$on_block getDieArea]
      lappend boxes [list [$lane_die xMin] [$lane_die yMin] [$lane_die xMax] [$lane_die yMax]]
    }
    foreach name $area {
      set found [region_boxes $name]
      if {![llength $found]} {
        lappend misses area "no region $name"
      }
      foreach box $found {
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      }
    }
  }

  # measure
  set measured [dict create length {} off {} total {}]
  set outside 0
  set longest_net 0.0
  set worst_off 0.0
  set judged [expr {$bar eq "" ? $nets : $bus_nets}]
  dict for {net loads} $judged {
    incr checked
    set net_misses [measure_net $net $loads $layers]
    lappend misses {*}$net_misses
    if {[llength $net_misses]} {
      continue
    }
    set off [dict get $measured off $net]
    set worst_off [expr {max($worst_off, $off)}]
    if {$off > $off_layer_limit} {
      lappend misses layer [format "net %s runs %.1f um straight off %s" [$net getName] $off [join $layers /]]
    }
    if {![llength $boxes]} {
      continue
    }
    set total [dict get $measured total $net]
    set escaped 0
    foreach shape [wire_shapes $net] {
      lassign $shape layer via x0 y0 x1 y1
      if {![covered [list $x0 $y0 $x1 $y1] $boxes]} {
        set escaped 1
      }
    }
    set longest_net [expr {max($longest_net, $total)}]
    if {$escaped} {
      incr outside
      lappend misses area [format "net %s (%.1f um) leaves the %s" [$net getName] $total $area_name]
    }
  }

  dict for {net loads} $nets {
    if {![dict exists $judged $net]} {
      incr checked
      if {[$net getWire] eq "NULL"} {
        lappend misses route "net [$net getName] is not routed"
      }
    }
  }

  # length and detour of each bit
  set longest_bit 0.0
  set worst_ratio 0.0
  set detours 0
  if {$bar ne ""} {
    dict for {net loads} $bus_nets {
      foreach load $loads {
        if {![dict exists $measured length $load]} {
          continue
        }
        if {![string match *dbBTerm* $load] && [dict exists $repeaters [$load getInst]]} {
          continue
        }
        lassign [arrival $load $repeaters $bus_nets] length driver fanout
        lassign [term_center $driver] x0 y0
        lassign [term_center $load] x1 y1
        set manhattan [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set longest_bit [expr {max($longest_bit, $length)}]
        if {!$fanout} {
          set worst_ratio [expr {max($worst_ratio, $length / max($manhattan, 1.0))}]
        }
        if {$length > $bar} {
          lappend misses length [format "%s is %.1f um of route from %s, planned up to %s" [term_name $load] $length \
            [term_name $driver] $bar]
        }
        if {!$fanout && $length > $detour_ratio * $manhattan + $detour_allowance} {
          incr detours
          lappend misses detour [format "%s is %.1f um of route from %s, %.1f um away" [term_name $load] $length \
            [term_name $driver] $manhattan]
        }
      }
    }
  }

  # buffer on each pin
  set worst_buffer 0.0
  if {$pin_buffer ne ""} {
    foreach term [end_terms $on_block $to load] {
      set net [$term getNet]
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      if {$driver eq "" || [string match *dbBTerm* $driver] || [[[$driver getInst] getMaster] getName] ne $pin_buffer} {
        lappend misses buffer "[term_name $term] is not driven by a $pin_buffer"
        continue
      }
      if {[dict exists $measured length $term]} {
        set length [dict get $measured length $term]
        set worst_buffer [expr {max($worst_buffer, $length)}]
        if {$length > $pin_buffer_bar} {
          lappend misses buffer [format "%s is %.1f um of route from its buffer %s, planned up to %s" [term_name $term] \
            $length [[$driver getInst] getName] $pin_buffer_bar]
        }
      }
    }
  }

  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  set layer_figure [expr {[llength $layers] ? [format "longest run off %s %.1f um" [join $layers /] $worst_off] : "layers free"}]
  if {$bar ne ""} {
    set figures [format "longest %.1f um (up to %s), detour ratio up to %.2f (%d over the bar)" $longest_bit $bar \
      $worst_ratio $detours]
  } else {
    set figures [format "longest net %.1f um, detour not judged, %d outside the %s" $longest_net $outside $area_name]
  }
  if {$pin_buffer ne ""} {
    append figures [format ", pin buffer wire up to %.1f um" $worst_buffer]
  }
  set count [dict size $judged]
  if {[dict size $nets] > $count} {
    append count " nets (and [expr {[dict size $nets] - $count}] after logic, traced only)"
  } else {
    append count " nets"
  }
  puts "segment $segment: $count, $figures, $layer_figure, $verdict"
  report_misses $segment $misses
}

puts "$checked items checked, $failures failed"
if {$failures} {
  exit 1
}
