# gate pins near the antenna limit on routed wires
# Clock nets count too: a delay cell at the end of a long clock leaf can break the limit.
# On the same net the kit's deck reads up to 5% more than check_antennas, since an SRAM input's
# gate area in its LEF is larger than in its layout, and a driver joined only on a higher metal
# protects nothing there. A pin whose routed net reads above the given fraction of any limit
# therefore gets a diode as well.
proc antenna_pins_near_limit {fraction} {
  set pins {}
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    incr checked
    with_output_to_variable report [list check_antennas -verbose -net [$net getName]]
    if {![string match "*Net:*" $report]} {
      error "check_antennas gave no report for net [$net getName]"
    }
    set pin ""
    set ratio ""
    foreach line [split $report "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {ratio:\s+([0-9.]+)\s*$} $line -> value]} {
        set ratio $value
      } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+)} $line -> limit]} {
        if {$pin eq "" || $ratio eq ""} {
          error "antenna report of net [$net getName] gives a limit before its pin and ratio"
        }
        if {$limit > 0 && $ratio > $fraction * $limit} {
          dict set pins $pin [format "%.2f of %.2f" $ratio $limit]
        }
        set ratio ""
      }
    }
  }
  puts "antenna margin: $checked routed nets read, [dict size $pins] pins above [expr {round($fraction * 100)}]% of a limit"
  dict for {pin reading} $pins {
    puts "antenna margin: $pin $reading"
  }
  return [dict keys $pins]
}

# One diode a pin, put at the pin and left PLACED for the legalizer. Returns the nets, which
# must be routed again.
proc place_pin_diodes {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set nets {}
  set placed 0
  set ::new_diodes {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "antenna report names pin $name, which the database does not have"
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$placed]
    if {$diode eq "NULL"} {
      error "a cell named ${prefix}_$placed exists already"
    }
    [$diode findITerm A] connect [$iterm getNet]
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    lappend ::new_diodes $diode
    incr placed
  }
  puts "antenna diodes: $placed placed on [dict size $nets] nets"
  return [dict values $nets]
}

# the diodes just placed move in legalization, every other cell stays
proc legalize_new_diodes {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# diodes at the given pins, and their nets routed again globally
proc add_pin_diodes {pins prefix legalize} {
  global_route -start_incremental
  set nets [place_pin_diodes $pins $prefix]
  $legalize
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return [llength $nets]
}
