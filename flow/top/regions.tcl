# whether a cell stands on rows, as on those of the east column outside every region
proc on_free_rows {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
        && [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
      return 1
    }
  }
  return 0
}

# Buffers that repair and the tree add join no group, and the placer keeps group-less cells out
# of every region. Each new cell joins the region nearest to it, unless it stands on rows that
# belong to no region. A repeater that repair put over a lane is moved to the nearest point of
# that region, and a second round of repair mends the nets that these moves stretched.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  set adopted 0
  set over_lanes 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach region $regions {
      foreach boundary [$region getBoundaries] {
        set dx [expr {max(0, max([$boundary xMin] - $x, $x - [$boundary xMax]))}]
        set dy [expr {max(0, max([$boundary yMin] - $y, $y - [$boundary yMax]))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $region
        }
      }
    }
    if {$best_distance > 0 && [on_free_rows $inst]} {
      continue
    }
    if {[llength [$best getGroups]]} {
      [lindex [$best getGroups] 0] addInst $inst
      incr adopted
    }
    if {$best_distance > 0} {
      set boundary [lindex [$best getBoundaries] 0]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {min(max($x - $width / 2, [$boundary xMin]), [$boundary xMax] - $width)}]
      set y [expr {min(max($y - $height / 2, [$boundary yMin]), [$boundary yMax] - $height)}]
      $inst setLocation $x $y
      incr over_lanes
    }
  }
  puts "adopted $adopted new cells into regions, $over_lanes of them from over the lanes"

  # The tree builder moves a clock gate toward its sinks, and a gate whose sinks lie in two
  # regions can land outside its own, where the legalizer cannot place it. Each such cell goes
  # to the nearest point of its region.
  set returned 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      continue
    }
    set boundary [lindex [[$group getRegion] getBoundaries] 0]
    set box [$inst getBBox]
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
        && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max([$box xMin], [$boundary xMin]), [$boundary xMax] - $width)}]
    set y [expr {min(max([$box yMin], [$boundary yMin]), [$boundary yMax] - $height)}]
    $inst setLocation $x $y
    incr returned
  }
  puts "cells returned into their regions: $returned"
}

# The nets between neighbouring lanes cross a 20 um channel that has no rows, so a repeater or
# hold buffer on one lands in a region far away and drags the net over the lanes. These nets are
# kept as they are, and a miss on them goes back to the lane's clock pin and budgets.
proc keep_channel_nets {} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    if {[[[[lindex $iterms 0] getInst] getMaster] isBlock] && [[[[lindex $iterms 1] getInst] getMaster] isBlock]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "channel nets kept: $kept"
}

# buffer_ports leaves some of its buffers far from their ports, and the legalizer then parks them
# at the end of a column, 700 um from the pin. Each port buffer is put at its port before it joins
# the nearest region.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr moved
  }
  puts "port buffers put at their ports: $moved"
}

# Only the cells that a step added, resized or moved take part in legalization, and every other
# cell stays where the last legalization left it. Without this the legalizer pushed port buffers
# 700 um along the east column to make room for clock buffers.
proc save_placement {} {
  set ::placed_state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::placed_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

proc legalize_changed_cells {} {
  adopt_new_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed_state $name]
        && [dict get $::placed_state $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {3000 1000}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  save_placement
}
