# TopMetal2 lines wider than 5 um that run side by side for over 50 um must be 5 um apart (the
# kit's TM2.bR), straps and rings included. Touching shapes belong to one line and are not compared.
if {![info exists ::env(TM2_ODB)]} {
  puts "FAIL TM2_ODB is not set"
  exit 1
}
if {![file exists $::env(TM2_ODB)]} {
  puts "FAIL missing $::env(TM2_ODB)"
  exit 1
}
read_db $::env(TM2_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db] getTech]
set layer [$layer findLayer TopMetal2]
if {$layer eq "NULL"} {
  puts "FAIL no TopMetal2 in the technology"
  exit 1
}
set wide [expr {5.0 * $dbu}]
set run_length [expr {50.0 * $dbu}]
set spacing [expr {5.0 * $dbu}]

# shapes
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {![$box isVia] && [$path_shape cget -layer] eq $layer} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $layer} {
      error "[$inst getName] has TopMetal2 obstructions, which this check does not read"
    }
  }
}
if {![llength $shapes]} {
  puts "FAIL no TopMetal2 shapes in $::env(TM2_ODB)"
  exit 1
}

# pairs side by side
set pairs 0
set failures 0
set shapes [lsort -integer -index 1 $shapes]
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    if {$bx0 - $ax1 >= $spacing} {
      break
    }
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($width_a, $width_b) <= $wide} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x <= 0 && $gap_y <= 0} {
      continue
    }
    if {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set parallel [expr {-$gap_y}]
    } elseif {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set parallel [expr {-$gap_x}]
    } else {
      continue
    }
    if {$parallel <= $run_length} {
      continue
    }
    incr pairs
    if {$gap < $spacing} {
      incr failures
      puts [format "FAIL %s and %s: %.2f um apart over %.2f um at (%.2f, %.2f)" $net_a $net_b \
        [expr {$gap / double($dbu)}] [expr {$parallel / double($dbu)}] \
        [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}]]
    }
  }
}
puts "TopMetal2: [llength $shapes] shapes, $pairs wide pairs side by side, $failures closer than 5 um"
if {$failures} {
  exit 1
}
