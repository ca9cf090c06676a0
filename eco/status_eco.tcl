source flow/top/libraries.tcl
source flow/top/regions.tcl
source flow/top/antennas.tcl
package require json

set step $::env(STATUS_STEP)
set build $::env(STATUS_BUILD)
set reports $build/reports
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# final
# Fill goes back where the ECO took it out, and the database, DEF and netlist are written before
# any extraction, which drops the router's patches.
if {$step eq "final"} {
  read_db $build/6_1_eco.odb
  set ::clock_tree_built 1
  read_top_sdc
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_antennas -report_file $reports/final_antenna.rpt
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      error "net [$net getName] has no wires"
    }
  }
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog -remove_cells $fill_cells $build/6_final.v
  exit
}

read_db $::env(STATUS_START)
set ::clock_tree_built 1
read_top_sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cones [json::json2dict [read [open $::env(STATUS_CONES)]]]

# cells with no load before the edit, so that the sweep takes only what the edit left dead
proc unloaded_cells {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set loaded 1
      }
    }
    if {$outputs && !$loaded} {
      dict set result [$inst getName] 1
    }
  }
  return $result
}
set unloaded_before [unloaded_cells $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Fill comes out for the new cells; the routing of the changed nets is eco/held_route.py's.
remove_fillers
save_placement

# existing nets
# A reused signal is taken from the net on the first named pin that the database still has:
# the changed register's own pin first, then loads nearest in the hierarchy, then the driver.
# A net whose driver already has the Liberty fanout limit of 8 loads is passed over while
# another candidate has room.
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc candidate_nets {candidates} {
  set block [ord::get_db_block]
  set nets {}
  foreach candidate $candidates {
    lassign $candidate inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
  }
  if {![llength $nets]} {
    error "no net for any of [llength $candidates] candidates, first [lindex $candidates 0]"
  }
  return $nets
}

proc choose_net {nets} {
  foreach net $nets {
    if {[$net getBTermCount] > 0 || [input_loads $net] < 8} {
      return $net
    }
  }
  return [lindex $nets 0]
}

# The candidates are read before any pin moves, since a changed register's own pin is the
# first of them, and the choice among them is made once the changed pins have left their nets.
set touched {}
set candidates {}
foreach cell [dict get $cones new_cells] {
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference existing]} {
      dict set candidates [dict get $cell name] $pin [candidate_nets [dict get $reference existing]]
    } elseif {[dict exists $reference const]} {
      error "[dict get $cell name]/$pin needs a constant, which this script does not tie"
    }
  }
}
foreach row [dict get $cones changed_pins] {
  set reference [dict get $row net]
  if {[dict exists $reference existing]} {
    dict set pin_candidates "[dict get $row inst]/[dict get $row pin]" [candidate_nets [dict get $reference existing]]
  }
}

# new nets and cells
set new_nets {}
foreach name [dict get $cones new_nets] {
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  dict set touched $name $net
}
set new_insts {}
foreach cell [dict get $cones new_cells] {
  set name [dict get $cell name]
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference new]} {
      [$inst findITerm $pin] connect [dict get $new_nets [dict get $reference new]]
    }
  }
}

# changed register pins
set changed_pins 0
foreach row [dict get $cones changed_pins] {
  set inst [$block findInst [dict get $row inst]]
  if {$inst eq "NULL"} {
    error "no instance [dict get $row inst]"
  }
  set iterm [$inst findITerm [dict get $row pin]]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
  }
  set reference [dict get $row net]
  if {[dict exists $reference new]} {
    set net [dict get $new_nets [dict get $reference new]]
  } else {
    set net [choose_net [dict get $pin_candidates "[dict get $row inst]/[dict get $row pin]"]]
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  incr changed_pins
}

# inputs of the new cells from existing nets
dict for {name pins} $candidates {
  set inst [$block findInst $name]
  dict for {pin nets} $pins {
    set net [choose_net $nets]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}
puts "eco: [llength $new_insts] cells added, $changed_pins register pins rewired"

# sweep
# Gates that the edit left without a load go, and so do their own drivers in turn.
set removed {}
while 1 {
  set dead {}
  dict for {name unused} [unloaded_cells $block] {
    if {![dict exists $unloaded_before $name]} {
      lappend dead $name
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach name $dead {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
  }
}
puts "eco: [llength $removed] cells swept"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    set touched [dict remove $touched $name]
  }
}

# placement
# Each new cell starts at the mean of the other pins on its new nets, so that the gates follow
# the registers that they drive rather than the spread of a reused net such as test_mode. It
# then joins the nearest region and is legalized beside the old cells, which stay locked.
set waiting $new_insts
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    error "new cells [llength $still] have no placed neighbour, first [[lindex $still 0] getName]"
  }
  set waiting $still
}
# antenna diodes
# A pin that an earlier round of held_route.py found near an antenna limit gets a diode at its
# pin, placed with the new cells. Its net is rerouted in any case, since it is a changed net.
set diode_pins {}
if {[file exists $::env(STATUS_DIODE_PINS)]} {
  set diode_pins [split [string trim [read [open $::env(STATUS_DIODE_PINS)]]] "\n"]
}
set diodes {}
if {[llength $diode_pins]} {
  foreach net [place_pin_diodes $diode_pins status_eco_antenna] {
    if {![dict exists $touched [$net getName]]} {
      error "antenna diode on net [$net getName], which the ECO does not route"
    }
  }
  set diodes $::new_diodes
}

set targets {}
foreach inst [concat $new_insts $diodes] {
  dict set targets [$inst getName] [$inst getLocation]
}
legalize_changed_cells

# pin access
# The other nets keep their wires, so a new cell must not sit where a kept Metal2 wire covers
# one of its pins: the router could then reach that pin only by moving the kept wire. A pin
# counts as reachable when a Via1 of either orientation fits on it with the Metal2 spacing and
# a margin clear of kept Metal2, and its Metal2 can leave upward or downward along the layer's
# direction. A cell with an unreachable pin gets a stand-in of its own master, locked on the
# spot, and is legalized again from its first location; the stand-ins go once every new cell
# has reachable pins.
proc via_pads {names layer} {
  set pads {}
  foreach name $names {
    set via [[ord::get_db_tech] findVia $name]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pads
}

# kept Metal2 shapes, in buckets of 10 um
set ::bucket [expr {10 * $dbu}]
proc kept_metal2 {skip} {
  set pads {}
  set buckets {}
  set count 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            error "net [$net getName] has a via that is not the technology's"
          }
          set name [$via getName]
          if {![dict exists $pads $name]} {
            dict set pads $name [via_pads [list $name] Metal2]
          }
          lassign [$shape getViaXY] x y
          foreach pad [dict get $pads $name] {
            lassign $pad x1 y1 x2 y2
            lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
            for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
              dict lappend buckets "$i $j" $box
            }
          }
          incr count
        }
      }
    }
  }
  puts "eco: $count kept Metal2 shapes"
  return $buckets
}

proc clear_of {box buckets} {
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
    for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
      if {![dict exists $buckets "$i $j"]} {
        continue
      }
      foreach shape [dict get $buckets "$i $j"] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          return 0
        }
      }
    }
  }
  return 1
}

proc pin_reachable {iterm shapes pads clearance escape step} {
  set box [$iterm getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
      foreach pad $pads {
        lassign $pad x1 y1 x2 y2
        set left [expr {$x + $x1 - $clearance}]
        set right [expr {$x + $x2 + $clearance}]
        set bottom [expr {$y + $y1}]
        set top [expr {$y + $y2}]
        if {![clear_of [list $left [expr {$bottom - $clearance}] $right [expr {$top + $clearance}]] $shapes]} {
          continue
        }
        if {[clear_of [list $left $top $right [expr {$top + $escape}]] $shapes]
            || [clear_of [list $left [expr {$bottom - $escape}] $right $bottom] $shapes]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc unreachable_pins {insts shapes pads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clearance [expr {round(0.26 * $dbu)}]
  set escape [expr {round(0.6 * $dbu)}]
  set step [expr {round(0.05 * $dbu)}]
  set result {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {![pin_reachable $iterm $shapes $pads $clearance $escape $step]} {
        dict lappend result [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
  return $result
}

set kept [kept_metal2 $touched]
set via1_pads [via_pads {Via1_XY Via1_YX} Metal2]
set stand_ins {}
for {set round 0} {1} {incr round} {
  set unreachable [unreachable_pins [concat $new_insts $diodes] $kept $via1_pads]
  if {![dict size $unreachable]} {
    break
  }
  if {$round == 20} {
    error "new cells with unreachable pins after $round placements: $unreachable"
  }
  dict for {name pins} $unreachable {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %s pins %s unreachable at %.2f %.2f" $name $pins [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set stand_in [odb::dbInst_create $block [$inst getMaster] eco_status_stand_in_[llength $stand_ins]]
    $stand_in setOrient [$inst getOrient]
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus LOCKED
    lappend stand_ins $stand_in
    $inst setLocation {*}[dict get $targets $name]
    $inst setPlacementStatus PLACED
    dict unset ::placed_state $name
  }
  legalize_changed_cells
}
foreach stand_in $stand_ins {
  odb::dbInst_destroy $stand_in
}
puts "eco: $round placement rounds for pin access, [llength $stand_ins] spots passed over"
foreach inst [concat $new_insts $diodes] {
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# the changed nets
# Every net whose pins changed loses its wires. eco/held_route.py routes them with every other
# net held as it is.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
puts "eco: [llength $removed] cells removed: [lsort $removed]"
puts "eco: [llength $diodes] antenna diodes"

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $resized cells resized"
set out [open $build/6_1_edit.nets w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
write_db $build/6_1_edit.odb
write_def $build/6_1_edit.def
