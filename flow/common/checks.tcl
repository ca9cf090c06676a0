# The stage fails on a constraint that matches nothing, an unconstrained endpoint or a supply pin
# that is not on a supply net.

proc read_sdc_strictly {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "reading $file: $message" }
  set unmatched [regexp -all -line {not found|matches nothing} $text]
  if {$unmatched} { error "$file: $unmatched constraints match nothing" }
}

proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} { error "check_setup is not clean" }
}

proc require_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins off the grid, first [lindex $open 0]" }
}
