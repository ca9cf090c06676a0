# registers on port paths
# Sign-off holds them to 0.5 ns (clk) and 0.6 ns (hclk) of their mean arrival at every corner.
proc port_cone {nets forward} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}

# The mean is that of the port registers themselves (the lane), or with against = all that of
# every register of the clock, as sign-off measures it. At the top the gated branches hold most
# registers and arrive later, and a tree balanced to the port registers' own mean left the sum
# bus's input registers 0.54 ns ahead of sign-off's mean (Clock gating run). With side = late
# the registers that far behind the mean are returned instead.
proc early_port_registers {limits corner {against ports} {side early}} {
  set quiet {clk hclk rst_n hresetn test_mode scan_en}
  set inputs {}
  set outputs {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in $quiet || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  set registers [dict merge [port_cone $inputs 1] [port_cone $outputs 0]]
  set early {}
  dict for {clock pins} [::clock_arrival::latencies bse_lane] {
    set limit [dict get $limits $clock]
    set port_pins {}
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $registers $name]} {
        dict set port_pins $pin [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set values [dict values $port_pins]
    if {$against eq "all"} {
      set every [lmap corners [dict values $pins] {sta::time_sta_ui [dict get $corners $corner]}]
      set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
    } elseif {$against eq "ports"} {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
      error "early_port_registers: against is ports or all, not $against"
    }
    puts [format "port registers: %d %s registers, mean %.3f ns, earliest %.3f ns, latest %.3f ns" [llength $values] \
      $clock $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    dict for {pin latency} $port_pins {
      if {$side eq "early" ? $latency < $mean - $limit : $latency > $mean + $limit} {
        lappend early $pin
        puts [format "port registers: %s at %.3f ns, %s mean %.3f ns" [get_full_name $pin] $latency $clock $mean]
      }
    }
  }
  return $early
}

# the clock gate, if any, that drives a pin through buffers
proc driving_clock_gate {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master] || [$inst findITerm A] eq "NULL"} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}
