# The tree builder can leave a root buffer with more loads than the Liberty fanout limit of 8
# where an H-tree level ends inside a small gated cluster. Each such net is split by bisection
# into groups of at most the limit, and each group gets its own buffer at its centroid, so every
# sink of the net still sees one more stage than before.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [load_groups $loads $limit]
    if {[llength $groups] > $limit} {
      error "clock net [$net getName] has [llength $loads] loads, too many for one level of split"
    }
    set index 0
    foreach group $groups {
      set name "[$net getName]_split_$index"
      set buffer [odb::dbInst_create $block $master "clkbuf_$name"]
      set branch [odb::dbNet_create $block "clknet_$name"]
      $branch setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      [$buffer findITerm VDD] connect $power
      [$buffer findITerm VSS] connect $ground
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "clock net [$net getName]: [llength $loads] loads split into [llength $groups] groups"
    incr split
  }
  puts "clock nets split: $split"
}
