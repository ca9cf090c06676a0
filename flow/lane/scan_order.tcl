# The chains were stitched in name order before placement. Here they are stitched again
# by location: the flops are cut into four stripes from west to east, and each chain runs
# south through the west half of its stripe and back north through the east half, so that
# it starts and ends near its ports on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band_height [expr {round(20.0 * $dbu)}]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_length_um {flops} {
  global dbu
  set total 0.0
  set previous ""
  foreach flop $flops {
    set here [center_of $flop]
    if {$previous ne ""} {
      set total [expr {$total + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return [expr {$total / $dbu}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} { error "no scan flops" }

# name order as stitched by the scan stage, for the record
set by_name [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set old_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old_length [expr {$old_length + [chain_length_um [lrange $by_name [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]}]
}

# chain ends at the port buffers
set anchors {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$in_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan_in\[$chain\] does not end on one port buffer"
  }
  set in_buffer [[lindex $loads 0] getInst]
  set start_net($chain) [[$in_buffer findITerm X] getNet]

  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$out_buffer eq "" || ![string match sg13g2_buf* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set end_pin($chain) [$out_buffer findITerm A]
  lappend anchors $in_buffer $out_buffer

  # the tie net of the RTL kept the port's name when the scan stage moved the port
  set stale [$block findNet "scan_out\[$chain\]"]
  if {$stale ne "NULL" && $stale ne $out_net} { $stale rename "scan_tie_low_$chain" }
  if {[$out_net getName] ne "scan_out\[$chain\]"} { $out_net rename "scan_out\[$chain\]" }
}

# unstitch
foreach flop $flops { [$flop findITerm SCD] disconnect }
for {set chain 0} {$chain < $chain_count} {incr chain} { $end_pin($chain) disconnect }

# repair buffers that drove only scan inputs are left without loads
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $anchors $inst] >= 0} continue
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set live 1 }
    }
    if {!$live} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "buffers left without loads and removed: $removed"

# stripes from west to east, each ordered as a loop from the north edge
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $flops]
set new_length 0.0
set order_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set ordered {}
  foreach side {west east} members [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] {
    set keyed {}
    foreach flop $members {
      lassign [center_of $flop] x y
      set band [expr {$y / $band_height}]
      if {$side eq "west"} { set band [expr {-$band}] }
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  }

  set previous $start_net($chain)
  set position 0
  foreach flop $ordered {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $q connect $previous
    }
    puts $order_file "$chain $position [$flop getName]"
    incr position
  }
  $end_pin($chain) connect $previous
  set last [lindex $ordered end]
  if {[string match "*stage1*" [$last getName]]} { error "chain $chain ends on a synchronizer's first stage" }
  set new_length [expr {$new_length + [chain_length_um $ordered]}]
  puts "chain $chain: [llength $ordered] flops, ends at [$last getName]"
}
close $order_file
puts [format "chain wire by flop distance: %.0f um in name order, %.0f um by location" $old_length $new_length]
