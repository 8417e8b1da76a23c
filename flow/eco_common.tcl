# Procedures shared by the post-route ECO, the kit-update ECO and their routing, patch and clean-up sessions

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

# The shapes of a wire: {rect LAYER x1 y1 x2 y2} for each segment and {via VIA x y x1 y1 x2 y2} for each
# via, from the path iterator, then, with patches set, {patch LAYER x1 y1 x2 y2} for each patch (RECT),
# which the path iterator leaves out. A patch is read from the decoder (its point and layer) and from the
# wire's data (its offsets), and the two counts must agree.
proc wire_shapes {wire {patches 0}} {
  set out {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend out [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend out [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {!$patches} {
    return $out
  }
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend raw [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $raw] == 0} {
    return $out
  }
  set name [[$wire getNet] getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set k 0
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op == 8} {
      if {$k >= [llength $raw]} {
        error "wire_shapes: net $name has more patches in its decoder than in its data"
      }
      lassign [$decoder getPoint] px py
      lassign [lindex $raw $k] dx1 dy1 dx2 dy2
      incr k
      lappend out [list patch [$decoder getLayer] [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] \
        [expr {$py + $dy2}]]
    }
  }
  if {$k != [llength $raw]} {
    error "wire_shapes: net $name has [llength $raw] patches in its data and $k in its decoder"
  }
  return $out
}
