# diodes at the pins that a routed net still breaks
# repair_antennas legalizes its diodes itself, and a diode joins no region, so on the routed
# top it can find no row for one (DPL-0036). Each gate pin that check_antennas marks gets a
# diode of its own here instead, which joins the nearest region before legalization. The
# check reads only routed wires, so every net that gets a diode is routed again.
proc antenna_diode_round {report prefix} {
  global_route -start_incremental
  set nets [place_antenna_diodes $report $prefix]
  legalize_changed_cells
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return [llength $nets]
}

proc place_antenna_diodes {report prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  check_antennas -report_file $report
  set handle [open $report]
  set pins {}
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match {*(VIOLATED)*} $line]} {
      dict set pins $pin 1
    }
  }
  close $handle

  set placed 0
  set nets {}
  foreach name [dict keys $pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "antenna report names pin $name, which the database does not have"
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master ${prefix}_$placed]
    if {$diode eq "NULL"} {
      error "a cell named ${prefix}_$placed exists already"
    }
    [$diode findITerm A] connect [$iterm getNet]
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr placed
  }
  puts "antenna diodes: $placed placed at [dict size $pins] pins on [dict size $nets] nets"
  return [dict values $nets]
}
