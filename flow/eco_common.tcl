# Procedures shared by the post-route ECO (flow/eco.tcl) and the kit-update ECO (eco/kit_replace.tcl)

# Legalizes the given instances with every other placed cell locked and a free site on each side of
# each, so that no neighbour moves and every neighbour's pins keep their access.
proc legalize_only {insts} {
  set names [lmap inst $insts {$inst getName}]
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroys the wires of every signal net on the given instances' pins, so that the routing session
# (flow/eco_route.tcl) routes them. Returns the count.
proc destroy_cell_wires {insts} {
  set destroyed 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  return $destroyed
}
