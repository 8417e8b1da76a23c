# Session set-up shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# corners
# The stages from the clock tree on time the corners that CORNERS names (slow, typical, fast) in one session.
# The SRAM macros have one view, which serves every corner.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set libs [dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_design {odb} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set unconstrained [file join $::env(REPORTS) unconstrained.txt]
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops > $unconstrained
  set handle [open $unconstrained]
  set findings [string trim [read $handle]]
  close $handle
  if {$findings ne ""} {
    puts $findings
    error "timing setup is incomplete, see $unconstrained"
  }
  source $::env(FLOW_DIR)/eco_reserve.tcl
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
}

proc read_routed_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
