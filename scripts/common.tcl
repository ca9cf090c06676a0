proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      puts "FAIL $name is not set"
      exit 1
    }
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc stdcell_liberty {corner} {
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  return [require_file $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$name.lib]
}

# Drivers that report_parasitic_annotation lists as bare or partly bare, split by whether their
# net has a load. Dummy clock loads, unread SRAM outputs and unread input ports have no loaded
# net to annotate, so a check counts only the loaded ones.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unparsed parasitic annotation report"
  }
  set loaded {}
  set unloaded {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found } $line] || [string trim $line] eq ""} continue
    # a partly annotated driver lists its bare loads under it, one space deeper
    if {[regexp {^  \S+$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} { error "unparsed annotation line '$line'" }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unparsed driver $name"
    }
    # the net of an unconnected pin reads as NULL
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    } else {
      lappend unloaded $name
    }
  }
  return [dict create unannotated $unannotated partial $partial loaded $loaded unloaded $unloaded]
}
