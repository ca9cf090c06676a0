# Run in openroad, for each level in its wrapper and for bse_lane in the top's netlist.
source [file join [file dirname [info script]] common.tcl]
require_env {READBACK_LEVEL READBACK_VIEWS READBACK_WORK READBACK_USE PLATFORM_DIR}
set level $::env(READBACK_LEVEL)
set views $::env(READBACK_VIEWS)
set use $::env(READBACK_USE)
set corners {slow typ fast}
set failures 0

proc sample {names} {
  set names [lsort $names]
  if {[llength $names] > 8} {
    return "[join [lrange $names 0 7]] and [expr {[llength $names] - 8}] more"
  }
  return [join $names]
}

# bit names and directions of a Liberty cell, buses expanded
proc liberty_pins {library cell_name} {
  set pins {}
  set cell [[sta::find_liberty $library] find_liberty_cell $cell_name]
  if {$cell eq "NULL"} {
    error "$library has no cell $cell_name"
  }
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish
  return $pins
}

proc compare_sets {label first first_name second second_name} {
  set only_first {}
  set only_second {}
  foreach name [dict keys $first] {
    if {![dict exists $second $name]} { lappend only_first $name }
  }
  foreach name [dict keys $second] {
    if {![dict exists $first $name]} { lappend only_second $name }
  }
  set turned {}
  dict for {name direction} $first {
    if {[dict exists $second $name] && [dict get $second $name] ne $direction} {
      lappend turned "$name ($direction, [dict get $second $name])"
    }
  }
  if {[llength $only_first]} { puts "  only in $first_name: [sample $only_first]" }
  if {[llength $only_second]} { puts "  only in $second_name: [sample $only_second]" }
  if {[llength $turned]} { puts "  direction differs: [sample $turned]" }
  verdict [expr {![llength $only_first] && ![llength $only_second] && ![llength $turned]}] \
    "$label: [dict size $first] $first_name pins, [dict size $second] $second_name pins"
}

# the kit's LEFs and the level's views, with the standard cells' Liberty where the netlist holds cells
proc read_views {with_cells} {
  global level views corners

  read_lef [require_file $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  read_lef [require_file $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
  read_lef [require_file $views/$level.lef]
  define_corners {*}$corners
  foreach corner $corners {
    if {$with_cells} {
      read_liberty -corner $corner [stdcell_liberty $corner]
    }
    read_liberty -corner $corner [require_file $views/${level}_$corner.lib]
  }
}

proc run_wrapper {} {
  global level corners

  read_views 0

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$level.lef has no macro $level"
  }
  set lef_signals {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set lef_supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set lef_signals [$mterm getName] $direction
    }
  }
  verdict [expr {[lsort [dict values $lef_supplies]] eq {GROUND POWER}}] \
    "LEF supply pins: [dict keys $lef_supplies] ([dict values $lef_supplies])"

  # The timing model writer lists the supply pins as plain inputs, not pg_pin groups.
  foreach corner $corners {
    set pins [liberty_pins ${level}_$corner $level]
    set supplies {}
    foreach name [dict keys $lef_supplies] {
      if {[dict exists $pins $name]} {
        lappend supplies $name
        dict unset pins $name
      }
    }
    if {[llength $supplies]} {
      puts "note: ${level}_$corner.lib lists the supply pins [join $supplies] as plain input pins"
    }
    compare_sets "$corner Liberty against LEF" $pins Liberty $lef_signals LEF
  }

  set wrapper [require_file $::env(READBACK_WORK)/${level}_readback.v]
  read_verilog $wrapper
  link_design ${level}_readback
  set netlist_ports {}
  foreach port [get_ports *] {
    dict set netlist_ports [get_full_name $port] [get_property $port direction]
  }
  compare_sets "netlist against LEF" $netlist_ports netlist $lef_signals LEF

  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  set open {}
  set crossed {}
  foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[dict exists $lef_supplies $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open $name
    } elseif {[$net getName] ne $name} {
      lappend crossed "$name ([$net getName])"
    }
  }
  if {[llength $open]} { puts "  unconnected: [sample $open]" }
  if {[llength $crossed]} { puts "  on another net: [sample $crossed]" }
  verdict [expr {![llength $open] && ![llength $crossed]}] \
    "linked u_block ($level): [llength [$instance getITerms]] pins, every signal pin on its own wrapper port"

  # die with 50 um all round, the block at its corner
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set margin 50.0
  initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site CoreSite
  $instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  set placed [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set expected [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  set inside 1
  foreach value $placed wanted $expected {
    if {abs($value - $wanted) > 0.001} { set inside 0 }
  }
  verdict $inside [format "placed %s %.2f x %.2f um at (%.2f %.2f) to (%.2f %.2f) in a die of %.2f x %.2f um" \
    $level $width $height {*}$placed [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

  # every signal pin shape inside the placed outline and on the outline's edge
  set off_edge {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set on_edge [expr {[$pin_box xMin] == [$box xMin] || [$pin_box xMax] == [$box xMax]
      || [$pin_box yMin] == [$box yMin] || [$pin_box yMax] == [$box yMax]}]
    set within [expr {[$pin_box xMin] >= [$box xMin] && [$pin_box xMax] <= [$box xMax]
      && [$pin_box yMin] >= [$box yMin] && [$pin_box yMax] <= [$box yMax]}]
    if {!$on_edge || !$within} { lappend off_edge [[$iterm getMTerm] getName] }
  }
  if {[llength $off_edge]} { puts "  off the edge: [sample $off_edge]" }
  verdict [expr {![llength $off_edge]}] "[dict size $lef_signals] signal pins on the placed outline's edge"

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set supplied {}
  foreach name [dict keys $lef_supplies] {
    set net [[$instance findITerm $name] getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      lappend supplied "$name on [$net getName]"
    }
  }
  verdict [expr {[llength $supplied] == [dict size $lef_supplies]}] "supply pins joined: [join $supplied {, }]"
}

# bse_lane as the top links it: its LEF and Liberty against the top's netlist
proc run_top {} {
  global level views corners

  read_views 1
  read_verilog [require_file $views/bse_top.v]
  link_design bse_top

  set master [[ord::get_db] findMaster $level]
  set lef_signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_signals [$mterm getName] 1
    }
  }
  set liberty_signals {}
  foreach corner $corners {
    dict set liberty_signals $corner [liberty_pins ${level}_$corner $level]
  }

  set instances {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq $level} { lappend instances $instance }
  }
  verdict [expr {[llength $instances] == 4}] "bse_top.v has [llength $instances] instances of $level"

  set used {}
  foreach instance $instances {
    set name [$instance getName]
    set connected 0
    set open {}
    set floating {}
    set missing {}
    foreach iterm [$instance getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open $pin
        if {[$iterm isInputSignal]} { lappend floating $pin }
        continue
      }
      incr connected
      dict set used $pin 1
      foreach corner $corners {
        if {![dict exists $liberty_signals $corner $pin]} { lappend missing "$pin ($corner)" }
      }
      set sta_pin [get_pins -quiet $name/$pin]
      if {$sta_pin eq "" || [get_property $sta_pin lib_pin_name] ne $pin} { lappend missing "$pin (timing view)" }
    }
    if {[llength $missing]} { puts "  $name without a Liberty pin: [sample $missing]" }
    if {[llength $open]} { puts "  $name open: [sample $open]" }
    verdict [expr {![llength $missing] && ![llength $floating]}] \
      "$name: $connected signal pins connected, each with a LEF and Liberty pin, [llength $open] open, [llength $floating] of them inputs"
  }

  set unused {}
  foreach pin [dict keys $lef_signals] {
    if {![dict exists $used $pin]} { lappend unused $pin }
  }
  if {[llength $unused]} { puts "note: LEF pins of $level that no instance connects: [sample $unused]" }
}

if {[catch {
  if {$use eq "wrapper"} {
    run_wrapper
  } elseif {$use eq "top"} {
    run_top
  } else {
    error "READBACK_USE must be wrapper or top"
  }
} message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "FAIL $level $use read-back: $failures checks failed"
  exit 1
}
puts "PASS $level $use read-back"
exit 0
