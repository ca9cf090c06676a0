set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round(4.0 * $dbu)}]
set core [$block getCoreArea]

set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend column [$inst getBBox] }
}
set column_west [tcl::mathfunc::min {*}[lmap box $column { $box xMin }]]
set column_east [tcl::mathfunc::max {*}[lmap box $column { $box xMax }]]
set column_south [tcl::mathfunc::min {*}[lmap box $column { $box yMin }]]
set column_north [tcl::mathfunc::max {*}[lmap box $column { $box yMax }]]

# west port buffers
# Each input buffer of a west bus pin stands in the strip row at the height of its pin,
# packed from the core edge. The strip is then closed to every other cell.
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] <= $column_west} { lappend strip_rows $row }
}
proc strip_row_at {y} {
  global strip_rows
  foreach row $strip_rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "no strip row at y [expr {double($y) / 1000}]"
}

set next_x {}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(sin|rin)_} [$bterm getName]]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} { error "[$bterm getName] has no port buffer" }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3} {
    set row [strip_row_at [expr {$y + $step * $row_height}]]
    set box [$row getBBox]
    set x [expr {[dict exists $next_x $row] ? [dict get $next_x $row] : [$box xMin]}]
    if {$x + $width > [$box xMax]} continue
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus FIRM
    dict set next_x $row [expr {$x + $site_width * int(ceil(double($width) / $site_width))}]
    set placed 1
    break
  }
  if {!$placed} { error "no room in the west strip for the buffer of [$bterm getName]" }
  incr port_buffers
}
puts "west port buffers placed in the strip: $port_buffers"

# strips closed
# A blockage over a placed cell leaves it outside the rows for the legalizer, so each
# strip row is closed only east of its last port buffer.
foreach row $strip_rows {
  set box [$row getBBox]
  set x [expr {[dict exists $next_x $row] ? [dict get $next_x $row] : [$box xMin]}]
  if {$x < [$box xMax]} { odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax] }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$column_east + $halo}] [expr {$column_south - $halo}]

# channel mouths
# The placer crowds the east ends of the two channels, where every channel net turns east.
# Soft blockages keep global placement out of the last and first 20 um on either side.
set mouth [expr {round(20.0 * $dbu)}]
set srams [lsort -integer -index 1 [lmap box $column { list $box [$box yMin] }]]
for {set index 0} {$index < 3} {incr index} {
  set below [lindex $srams $index 0]
  set above [lindex $srams [expr {$index + 1}] 0]
  if {[$above yMin] - [$below yMax] < 4 * $halo} continue
  set edge [expr {min([$below xMax], [$above xMax])}]
  set blockage [odb::dbBlockage_create $block [expr {$edge - $mouth}] [expr {[$below yMax] + $halo}] \
    [expr {$edge + $mouth}] [expr {[$above yMin] - $halo}]]
  $blockage setSoft
  puts [format "soft blockage at the channel mouth x %.1f, y %.1f to %.1f" [expr {double($edge) / $dbu}] \
    [expr {double([$below yMax]) / $dbu}] [expr {double([$above yMin]) / $dbu}]]
}

# station registers
# Each register of a station stands east of the column in the row at the height of its
# pins, every second slot taken, so that its bus bit runs straight on Metal5. The
# placer would otherwise pull them towards the port buffers over the SRAM, and the
# legalizer would drop them into the strips.
set fence_west [expr {$column_east + $halo}]
set fence_west [expr {[$core xMin] + $site_width * int(ceil(double($fence_west - [$core xMin]) / $site_width))}]
proc station_rows {} {
  global block fence_west
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $fence_west && [$box xMax] > $fence_west} { lappend rows $row }
  }
  return $rows
}
proc place_station {pattern} {
  global block fence_west site_width row_height
  set rows [station_rows]
  set next {}
  set placed 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "[$bterm getName] has no port buffer" }
    set flop [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} { error "[$bterm getName] is not driven by a register" }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row ""
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax]} { set row $candidate }
    }
    if {$row eq ""} { error "no row east of the column at the height of [$bterm getName]" }
    set width [expr {$site_width * int(ceil(double([[$flop getMaster] getWidth]) / $site_width))}]
    set x [expr {[dict exists $next $row] ? [dict get $next $row] : $fence_west}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    dict set next $row [expr {$x + 2 * $width}]
    incr placed
  }
  puts "station registers for $pattern placed at their pins: $placed"
}
place_station sout_*
place_station rout_*

# east port buffers
# Each output buffer of an east bus pin stands at the east end of the row at the height of its
# pin, packed from the core edge, so that the pin is driven from the lane's edge and the wire
# between the station and the pin lies inside the lane, ahead of the buffer. A buffer left to
# the placer stood up to 301 um inside the lane, a wire that one clock-to-output arc of the
# lane's views cannot model for its load.
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax] && [$box xMin] >= $column_east} { lappend east_rows $row }
}
set east_next {}
set east_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(sout|rout)_} [$bterm getName]]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} { error "[$bterm getName] has no port buffer" }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [expr {$site_width * int(ceil(double([[$buffer getMaster] getWidth]) / $site_width))}]
  set placed 0
  foreach step {0 1 -1 2 -2} {
    set row ""
    foreach candidate $east_rows {
      set box [$candidate getBBox]
      set wanted [expr {$y + $step * $row_height}]
      if {$wanted >= [$box yMin] && $wanted < [$box yMax]} { set row $candidate }
    }
    if {$row eq ""} continue
    set box [$row getBBox]
    set x [expr {([dict exists $east_next $row] ? [dict get $east_next $row] : [$box xMax]) - $width}]
    if {$x < [$box xMin]} continue
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus FIRM
    dict set east_next $row $x
    set placed 1
    break
  }
  if {!$placed} { error "no row at the east edge for the buffer of [$bterm getName]" }
  incr east_buffers
}
puts "east port buffers placed at their pins: $east_buffers"
