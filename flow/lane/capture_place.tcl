# Each read capture register stands in the channel right below or above its A_DOUT pin,
# in two rows that take alternate bits, because a scan flop is wider than the pin pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set core_x [[$block getCoreArea] xMin]
set keep_out [expr {round(4.0 * $dbu)}]

proc row_at {y_wanted direction} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$direction > 0 && $y >= $y_wanted && ($best eq "" || $y < [lindex [$best getOrigin] 1])} { set best $row }
    if {$direction < 0 && $y <= $y_wanted && ($best eq "" || $y > [lindex [$best getOrigin] 1])} { set best $row }
  }
  return $best
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[$inst getOrient] eq "MX"} {
    set first_row [row_at [expr {[$box yMax] + $keep_out}] 1]
    set second_row [row_at [expr {[lindex [$first_row getOrigin] 1] + $row_height}] 1]
  } else {
    set first_row [row_at [expr {[$box yMin] - $keep_out - $row_height}] -1]
    set second_row [row_at [expr {[lindex [$first_row getOrigin] 1] - $row_height}] -1]
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flop ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
      }
    }
    if {$flop eq ""} continue
    set row [expr {$bit % 2 ? $second_row : $first_row}]
    set pin [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set x [expr {$core_x + $site_width * round(double($x - $core_x) / $site_width)}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    incr placed
  }
}
puts "capture registers placed at their pins: $placed"
