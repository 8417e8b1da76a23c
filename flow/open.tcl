# Session set-up shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# corners
# The stages from the clock tree on repair setup at SS and hold at FF in one session. The SRAM macros have
# one view, which serves both.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
  define_corners slow fast
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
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
