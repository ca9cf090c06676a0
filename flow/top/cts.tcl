source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $::env(TOP_BUILD)/5_place.odb
read_top_sdc
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

keep_channel_nets

# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# Shift paths need hold repair too, so scan_en is left free in the flow. Its own paths to the SCE
# pins are not timed here, since sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
adopt_new_cells
detailed_placement -max_displacement {3000 1000}
save_placement

# clock tree
# The lanes are clocked through their own trees, 4.95 ns deep at the slow corner on the abstract.
# The builder's own balancing spread 513 delay buffers over the branches above the lanes, and
# their legalization put the top's flops 11 ns after the lane pins. One tree over all three
# regions turned into an H-tree across the die, with 2.4 ns of skew inside the west column. The
# clock port therefore drives one root for the lane pins and one for each region, each region's
# tree is built on its own, and a delay chain in front of each region's root brings its mean
# latency to that of the lane pins plus the insertion delay, at the slow corner.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_places [dict create lane_clk [list [$clock_box xMin] [expr {[$clock_box yMin] - 20 * $dbu}]]]
# The stations are nearly full once the tree is built, and the result register's root and delay
# chain, legalized in its region, stood up to 190 um apart (0.35 ns more than the chain allowed
# for). Each station's root stands in the rows just above it: the result register's in the free
# rows of the east column, and the one root of both sum-bus stations in the west column's logic.
# On the west column's root, the input register at its foot came up to 0.47 ns after the mean at
# the fast corner, and each sum input then took two or three delay cells for hold.
set clock_regions {west sum result_register registers north}
foreach region $clock_regions {
  set station [expr {$region eq "sum" ? "sum_bus" : $region}]
  set box [lindex [[$block findRegion $station] getBoundaries] 0]
  set x [expr {min(max([$clock_box xMin], [$box xMin] + 10 * $dbu), [$box xMax] - 10 * $dbu)}]
  set y [expr {$region in {sum result_register} ? [$box yMax] + 10 * $dbu : [$box yMax] - 10 * $dbu}]
  dict set root_places ${region}_clk [list $x $y]
}

proc clock_root {name} {
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_16] ${name}_root]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $::clock_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[dict get $::root_places $name]
  $buffer setPlacementStatus PLACED
  return $net
}

# clock gates over two regions
# The gain gate at the foot of the west column clocks the input register beside it and the gain
# register among the normalizers, about 300 um up the column. Its one tree spanned both, six
# levels deep, and the input register, which takes the sum_* ports, came 0.815 ns after the
# mean clock arrival at sign-off against the 0.5 ns that port registers are held to. Each gate
# whose registers stand in a group other than its own gets a copy in that group, at the centre
# of those registers, with the same clock, enable and test enable, so that each tree stays in
# its region and on that region's root. A gate none of whose registers stand in its own group
# moves to the group that holds most of them.
proc split_clock_gates {} {
  set split 0
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set own [$inst getGroup]
    set own_name [expr {$own eq "NULL" ? "" : [$own getName]}]
    set shares {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set group [[$iterm getInst] getGroup]
      dict lappend shares [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
    }
    if {[dict size $shares] == 0 || ([dict size $shares] == 1 && [dict exists $shares $own_name])} {
      continue
    }
    # A gate with none of its registers in its own group goes to the group that holds most.
    if {![dict exists $shares $own_name]} {
      set largest ""
      dict for {name loads} $shares {
        if {$name ne "" && ($largest eq "" || [llength $loads] > [llength [dict get $shares $largest]])} {
          set largest $name
        }
      }
      if {$largest eq ""} {
        continue
      }
      if {$own ne "NULL"} {
        $own removeInst $inst
      }
      [$::block findGroup $largest] addInst $inst
      $inst setLocation {*}[load_centre [dict get $shares $largest]]
      puts "clock gate [$inst getName]: moved from ${own_name} to $largest with its [llength [dict get $shares $largest]] registers"
      dict unset shares $largest
      incr moved
      set own_name $largest
    }
    dict for {name loads} $shares {
      if {$name eq $own_name || $name eq ""} {
        continue
      }
      set group [$::block findGroup $name]
      set copy [odb::dbInst_create $::block [$inst getMaster] ${name}_split_gate_$split]
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          error "clock gate [$inst getName] has no net on $pin"
        }
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $::block ${name}_split_gate_net_$split]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      $copy setLocation {*}[load_centre $loads]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setPlacementStatus PLACED
      $group addInst $copy
      puts "clock gate [$inst getName]: [llength $loads] of its registers in $name on a copy"
      incr split
    }
  }
  puts "clock gates split: $split, moved: $moved"
}

proc load_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
split_clock_gates

# both sum-bus stations share a root
set clock_region {sum_input sum sum_bus sum}
set roots {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set name lane_clk
  } elseif {[$inst getGroup] ne "NULL"} {
    set name [[$inst getGroup] getName]
    if {[dict exists $clock_region $name]} {
      set name [dict get $clock_region $name]
    }
    set name ${name}_clk
  } else {
    error "clock sink [$inst getName] has no region"
  }
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $name]
  }
  $iterm disconnect
  $iterm connect [dict get $roots $name]
}
global_connect
puts "clock roots: [dict keys $roots]"

# hclk registers
# The published list's 432 registers sit behind a clock gate whose own tree is deeper than the
# branches of the ungated registers, and sign-off holds the register file's port registers to
# 0.6 ns of their mean arrival. The ungated registers get a root of their own, and after the
# tree a delay chain in front of it brings their mean latency to that of the gated ones.
set hclk_net [$block findNet hclk]
set hclk_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set hclk_registers_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] hclk_registers_root]
set hclk_registers [odb::dbNet_create $block hclk_registers]
$hclk_registers setSigType CLOCK
[$hclk_registers_root findITerm A] connect $hclk_net
[$hclk_registers_root findITerm X] connect $hclk_registers
set registers_box [lindex [[$block findRegion registers] getBoundaries] 0]
dict set root_places hclk_registers [list [$hclk_box xMin] [expr {[$registers_box yMax] - 10 * $dbu}]]
$hclk_registers_root setLocation {*}[dict get $root_places hclk_registers]
$hclk_registers_root setPlacementStatus PLACED
set ungated_hclk {}
foreach iterm [$hclk_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $hclk_registers_root || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  $iterm disconnect
  $iterm connect $hclk_registers
  dict set ungated_hclk [$inst getName] 1
}
global_connect
puts "hclk registers on their own root: [dict size $ungated_hclk]"

# Behind a clock gate a net gets a tree only if it is listed.
set tree_nets [concat [dict keys $roots] hclk hclk_registers]
foreach inst [$block getInsts] {
  set gate_output [$inst findITerm GCLK]
  if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
    lappend tree_nets [[$gate_output getNet] getName]
  }
}
# Idle, the top's trees take every edge. With sixteen-strength buffers in the list the builder
# chose them for every level, at 11 uW each at the slow corner against 6 uW for an eight-strength
# one (Clock gating run), so the trees and the long clock wires below the roots are built of
# buffers up to eight strengths. Only the roots that the tree stage places itself stay
# sixteen-strength.
set_dont_use sg13g2_buf_16
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -no_insertion_delay
repair_clock_nets -max_wire_length 300
unset_dont_use sg13g2_buf_16

# gated branches against the built tree
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
# A gate's own tree puts its registers behind the ungated ones of its parent tree: the input
# register's data, on the gain gate at the head of the west column, came 0.56 ns after the
# mean arrival, against the 0.5 ns that port registers are held to. Each gate is moved up its
# parent tree as in the lane (flow/lane/clock_gates.tcl), but no further than its region's
# root, since the delay chains below go after the roots. The moves come ahead of the fanout
# split, which a moved gate can push over the limit: the eight list-entry gates on the
# register band's root net left one repeater driving 9 loads.
source flow/common/port_registers.tcl
source flow/lane/clock_gates.tcl
rename clock_output tree_clock_output
proc clock_output {inst} {
  if {[string match *_root [$inst getName]]} {
    return ""
  }
  return [tree_clock_output $inst]
}
advance_clock_gates
legalize_changed_cells

# clock drivers over the fanout limit
# The Liberty's fanout limit of 8 binds clock nets too, and the builder left the root of the
# register file's gated tree driving 16 buffers, which sign-off's electrical check counts. The
# loads of each such driver are split, in order of x, into groups of at most eight, each behind
# an eight-strength buffer of its own, so that every load gains the same stage.
set fanout_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {!$driven || [llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    # one name a lookup, since a list of escaped hierarchical names finds no pin
    set pins [lmap load $group {get_pins [lindex $load 2]}]
    if {[llength $pins] != [llength $group] || "" in $pins} {
      error "clock fanout: not every load of $name was found"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins \
      -location [list $x $y] -buffer_name clock_fanout -net_name clock_fanout_net
  }
  puts "clock fanout: $name drove [llength $loads] loads, now $groups buffers"
  incr fanout_split
}
puts "clock fanout: $fanout_split nets split"
legalize_changed_cells

# lane insertion delay
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
# The lane's views stage writes the mean clock arrival at its registers, against which the
# lane's port budgets count. The latest clock pin, which the Liberty view gives, lies 0.6 ns
# later and would leave the top's registers that far behind the lane's.
set handle [open $::env(LANE_VIEWS)/bse_lane_slow_clock.txt]
set text [read $handle]
close $handle
if {![regexp {mean_clock_arrival ([0-9.]+)} $text -> insertion]} {
  error "the lane's views give no mean clock arrival at the slow corner"
}
puts "lane insertion delay at the slow corner, mean of its registers: $insertion ns"

# mean slow-corner latency of the lane pins and of the registers below each region's root
# A register counts with the root whose tree clocks it, through buffers and gates, and not with
# the region that it stands in: gated branches cross regions, and a chain on one root then
# moved the mean of another region.
proc root_registers {} {
  set members {}
  foreach region $::clock_regions {
    set root [$::block findInst ${region}_clk_root]
    if {$root ne "NULL"} {
      foreach iterm [clock_leaves [[$root findITerm X] getNet] 1] {
        dict set members [[$iterm getInst] getName] $region
      }
    }
  }
  return $members
}

proc region_latencies {} {
  sta::worst_slack_cmd max
  set members [root_registers]
  set sums {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bse_lane"] -filter "name == clk"] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict lappend sums lane [sta::time_sta_ui [dict get $found clk slow]]
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies bse_lane] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $members $name]} {
      dict lappend sums [dict get $members $name] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return [dict map {name values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# delay chains
# The stages go between each region's root and its first branches, beside the root, while the
# region's mean latency lies more than half a stage short of the target. Each stage ends in a
# sixteen-strength buffer, as the root does, because the first branches run across the region:
# a four-strength buffer there added 1.1 ns to the east region. A delay cell in front of it
# makes a coarse stage of about a nanosecond at the slow corner, the buffer alone a fine one.
# insert_buffer leaves the loads on the net that it is given, so every stage goes in on the
# root's own output net, next to the branches. Each kind's measured delay in the region sets
# its next half stage.
set branches {}
set steps {}
foreach region $::clock_regions {
  if {[dict exists $roots ${region}_clk]} {
    dict set branches $region [[[[$block findInst ${region}_clk_root] findITerm X] getNet] getName]
    dict set steps $region coarse 1.0
    dict set steps $region fine 0.2
  }
}
set previous {}
for {set round 0} {$round < 40} {incr round} {
  set latencies [region_latencies]
  set target [expr {[dict get $latencies lane] + $insertion}]
  dict for {region kind} $previous {
    dict set steps $region $kind [expr {[dict get $latencies $region] - [dict get $before $region]}]
  }
  set before $latencies
  set previous {}
  dict for {region net} $branches {
    set latency [dict get $latencies $region]
    set gap [expr {$target - $latency}]
    if {$gap > [dict get $steps $region coarse]} {
      set kind coarse
    } elseif {$gap > [dict get $steps $region fine] / 2.0} {
      set kind fine
    } else {
      puts [format "delay chain round %d: %s %.3f ns, target %.3f ns, done" $round $region $latency $target]
      continue
    }
    puts [format "delay chain round %d: %s %.3f ns, target %.3f ns, adds a %s stage" $round $region $latency $target $kind]
    set location [dict get $root_places ${region}_clk]
    set place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set cells [expr {$kind eq "coarse" ? {sg13g2_dlygate4sd1_1 sg13g2_buf_16} : {sg13g2_buf_16}}]
    foreach cell $cells {
      # a cell and a net of one name break the written netlist, so the net gets its own
      insert_buffer -buffer_cell $cell -net $net -location $place \
        -buffer_name ${region}_clk_delay -net_name ${region}_clk_delay_net
    }
    dict set previous $region $kind
  }
  if {![dict size $previous]} {
    break
  }
  estimate_parasitics -placement
}

# hclk delay chain
proc hclk_latencies {} {
  sta::worst_slack_cmd max
  set sums [dict create gated {} ungated {}]
  dict for {pin corners} [dict get [::clock_arrival::latencies bse_lane] hclk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set kind [expr {[dict exists $::ungated_hclk $name] ? "ungated" : "gated"}]
    dict lappend sums $kind [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {name values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
# The chain is built of the shortest delay cell, about 0.3 ns, and each stage's measured delay
# decides whether another one is nearer the target.
set head [$hclk_registers_root findITerm A]
set location [dict get $root_places hclk_registers]
set stage 0.3
set latencies [hclk_latencies]
for {set round 0} {$round < 10} {incr round} {
  set ungated [dict get $latencies ungated]
  set gated [dict get $latencies gated]
  puts [format "hclk delay chain round %d: ungated %.3f ns, gated %.3f ns" $round $ungated $gated]
  if {$gated - $ungated < $stage / 2.0} {
    break
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[$head getNet] getName] \
    -load_pins [get_pins "[[$head getInst] getName]/A"] \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name hclk_registers_delay -net_name hclk_registers_delay_net
  foreach iterm [[$head getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set head [[$iterm getInst] findITerm A]
    }
  }
  estimate_parasitics -placement
  set latencies [hclk_latencies]
  set stage [expr {[dict get $latencies ungated] - $ungated}]
}

# port registers
# Sign-off holds the registers on port paths to 0.5 ns (clk) and 0.6 ns (hclk) of the mean
# arrival of all the clock's registers, most of which sit behind gates and arrive later. A small
# gated branch can sit far ahead of the rest, so its gate's clock input gets a delay cell. Early registers with no gate are delayed by clock net: one delay cell and a buffer in
# front of those on each net, a round at a time, until none is more than 0.25 ns (clk) or
# 0.35 ns (hclk) ahead at the slow corner. A delay cell in front of each register, as before,
# put 268 of them on the sum bus's registers, 0.75 mW while idle (Clock gating run).
source flow/common/port_registers.tcl
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
  set early [early_port_registers {clk 0.25 hclk 0.35} slow all]
  if {![llength $early]} {
    break
  }
  set delayed {}
  set groups {}
  foreach pin $early {
    set register [sta::sta_to_db_inst [$pin instance]]
    set gate [driving_clock_gate [$register findITerm CLK]]
    if {$gate eq ""} {
      dict lappend groups [[[$register findITerm CLK] getNet] getName] $pin
      continue
    }
    if {[dict exists $delayed [$gate getName]]} {
      continue
    }
    dict set delayed [$gate getName] 1
    set location [$gate getLocation]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[[$gate findITerm CLK] getNet] getName] \
      -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name port_clock_delay -net_name port_clock_delay_net
  }
  dict for {net pins} $groups {
    set location [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getLocation]
    set place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pins -location $place \
      -buffer_name port_clock_delay -net_name port_clock_delay_net
    set delayed_net [[[sta::sta_to_db_inst [[lindex $pins 0] instance]] findITerm CLK] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$delayed_net getName] -load_pins $pins -location $place \
      -buffer_name port_clock_driver -net_name port_clock_driver_net
  }
  puts "port registers round $round: [llength $early] early, [dict size $delayed] gates delayed, [dict size $groups] clock nets delayed"
  estimate_parasitics -placement
}

# late port registers
# The last register of each top chain drives its scan_out port and so counts as a port
# register. Chain 0 ends on u_cfg_sync.list_copied at the far end of the band's tree, which
# stood 0.467 ns after the mean in Release 2.1 and 0.510 ns in a route with other layer
# adjustments, against sign-off's 0.5 ns. Each port register more than 0.25 ns (clk) or 0.35 ns
# (hclk) late at the slow corner takes its clock one stage up its tree, from the net that
# drives its buffer, while that net drives fewer than eight pins. A buffer left without a load
# goes.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach pin [early_port_registers {clk 0.25 hclk 0.35} slow all late] {
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upstream getITerms]] > 8} {
      continue
    }
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    incr moved
    if {[llength [$leaf getITerms]] == 1} {
      set buffer [$driver getInst]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
  }
  puts "late port registers round $round: $moved moved up their trees"
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
legalize_changed_cells

# The port delays count from the mean clock arrival, which the delay chains moved, so the
# constraints are read again before repair. Read before the chains, they left the input
# register's hold 0.27 ns better than a fresh reading of the same tree.
set ::clock_tree_built 1
read_top_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# timing against the built tree, at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1 -max_buffer_percent 20
legalize_changed_cells
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_latency -include_internal_latency > $reports/6_1_cts_latency.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/6_1_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/6_1_cts_hold_$corner.rpt
}
write_db $::env(TOP_BUILD)/6_1_cts.odb
