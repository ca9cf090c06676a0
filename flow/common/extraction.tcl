# routed parasitics as sign-off extracts them
# Sign-off sets the technology LEF's cut resistances before it extracts, where the platform's
# setRC.tcl leaves a tenth of them in the database, and its corners scale capacitance alone.
# The extraction fills only the database, so a session that times on it must write the SPEF
# and read it back.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc restore_cut_resistances {} {
  set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set lef [read $handle]
  close $handle
  set tech [ord::get_db_tech]
  set restored 0
  set layer ""
  foreach line [split $lef "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr restored
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  if {$restored < 7} {
    error "only $restored cut layers with a resistance in the technology LEF"
  }
}

proc extract_routed {} {
  restore_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}

# adjust_rc scales the extracted values, not the last adjusted ones, so each corner's factor is
# given as it is
proc scale_capacitance {factor} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
}
