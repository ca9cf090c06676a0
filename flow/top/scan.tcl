source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

proc driven_by_tie_high {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

# swap the top's own flops
# The reset synchronizer, the reset distribution registers and every flop that loads a constant 1
# (the local reset registers) stay out of the chains. Until the chains are stitched, each scan
# flop shifts its own output, and scan_en already reaches every SCE pin.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  if {[string match u_reset_sync/* [$inst getName]] || [driven_by_tie_high [[$inst findITerm D] getNet]]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $nets Q]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr replaced
}

# scan_en by region
# One buffer in each region drives that region's loads, and the band's buffer also drives the
# lanes. Each stands fixed in the top row of its region, so the trunk runs along the band and the
# column nets start at the band, and no scan_en wire or repeater lands over a lane.
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_loads {}
foreach iterm [$scan_enable getITerms] {
  set group [[$iterm getInst] getGroup]
  set region [expr {$group eq "NULL" ? "north" : [$group getName]}]
  dict lappend region_loads $region $iterm
}
dict for {name loads} $region_loads {
  set region [$block findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  # The buffer and its net need different names, or the SPEF reader takes the net's nodes for
  # the buffer's pins and leaves the net without parasitics.
  set net [odb::dbNet_create $block scan_en_$name]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_en_${name}_buffer]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $site * $site}]
  set y [expr {[$box yMax] - $row_height}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] > $x} {
      $buffer setOrient [$row getOrient]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [lindex [$region getGroups] 0] addInst $buffer
  puts "scan_en_$name drives [llength $loads] pins"
}

puts "scan flops: $replaced replaced, [llength $kept] reset registers kept"
foreach name [lsort $kept] {
  puts "  kept $name"
}

write_db $::env(TOP_BUILD)/3_scan.odb
