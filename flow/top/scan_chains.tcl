# Chains 0 to 2 take the clk flops and chain 3 the hclk flops. The clk flops are cut into three
# stripes from west to east, and each stripe is walked in 60 um columns, up one and down the next.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round(60.0 * $dbu)}]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc snake {flops} {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign [center_of $flop] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A synchronizer's second stage follows its first stage at once, so the first stage still feeds
# one flop only and no chain can end on it.
proc keep_stages_together {flops} {
  set second {}
  foreach flop $flops {
    if {[regexp {^(.*_sync)/stage1} [$flop getName] -> prefix]} {
      foreach other $flops {
        if {[string match "$prefix/q*" [$other getName]]} {
          dict set second $flop $other
        }
      }
      if {![dict exists $second $flop]} {
        error "no second stage for [$flop getName]"
      }
    }
  }
  set seconds [dict values $second]
  set ordered {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    lappend ordered $flop
    if {[dict exists $second $flop]} {
      lappend ordered [dict get $second $flop]
    }
  }
  return $ordered
}

proc new_buffer {name input output location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set clk_flops [domain_flops clk]
set hclk_flops [domain_flops hclk]
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $clk_flops]
set per_chain [expr {int(ceil([llength $by_x] / 3.0))}]
set stripes [list]
for {set chain 0} {$chain < 3} {incr chain} {
  lappend stripes [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

# a synchronizer's later stages join the stripe of its first stage
set stripe_of [dict create]
for {set chain 0} {$chain < 3} {incr chain} {
  foreach flop [lindex $stripes $chain] {
    dict set stripe_of [$flop getName] $chain
  }
}
for {set chain 0} {$chain < 3} {incr chain} {
  foreach flop [lindex $stripes $chain] {
    if {![regexp {^(.*_sync)/stage1} [$flop getName] -> prefix]} {
      continue
    }
    foreach other $by_x {
      set other_chain [dict get $stripe_of [$other getName]]
      if {[string match "$prefix/q*" [$other getName]] && $other_chain != $chain} {
        set members [lindex $stripes $other_chain]
        lset stripes $other_chain [lsearch -all -inline -not -exact $members $other]
        lset stripes $chain [concat [lindex $stripes $chain] [list $other]]
        dict set stripe_of [$other getName] $chain
      }
    }
  }
}

set chains [list]
foreach stripe $stripes {
  lappend chains [snake $stripe]
}
lappend chains [snake $hclk_flops]

set order_file [open $::env(TOP_BUILD)/scan_chains.txt w]
set total 0
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [keep_stages_together [lindex $chains $chain]]

  # chain input behind a port buffer
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set start [odb::dbNet_create $block "scan_in_buffered_$chain"]
  new_buffer "scan_in_buffer_$chain" $in_net $start [center_of [lindex $flops 0]]

  set previous $start
  set position 0
  foreach flop $flops {
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $order_file "$chain $position [$flop getName]"
    incr position
  }

  # The RTL ties these outputs low. The tie gives way to the last flop, through the port buffer
  # where there is one.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    new_buffer "scan_out_buffer_$chain" $previous $out_net [center_of [lindex $flops end]]
  }

  set last [lindex $flops end]
  if {[string match "*stage1*" [$last getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  incr total [llength $flops]
  puts "chain $chain: [llength $flops] flops, ends at [$last getName]"
}
close $order_file

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  error "$total flops stitched, but the design has $scan_flops scan flops"
}
