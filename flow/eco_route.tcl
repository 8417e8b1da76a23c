# Routing of an ECO's nets on a routed design, with every other wire held: one round
#
# The router of this OpenROAD takes a routed database as a start and goes over the whole block again. In
# run r08 that left 2,828 markers after its first pass (M1 and M2 spacing) for 67 hold buffers, and its
# repair passes hardly reduced them. Here the wires of every net that the round does not route become
# special wiring for the time of the routing: the global and detailed routers leave special nets alone
# and see their shapes as fixed, so only the round's nets are routed. The held wires are then given back
# to their nets unchanged.
#
# The session starts from a DEF, not a database: on a database that a detailed routing wrote, the
# router's last step (writing the pin access points back) stopped on a segmentation fault, and from the
# DEF it did not.
#
# A round routes the nets without wires, the nets whose wires on M1 and M2 pass over a changed cell (they
# can block that cell's pins), and the nets that ROUTE_RELEASE names. The router's checks against special
# wiring leave out corner spacing and end-of-line keep-out, so flow/eco_route.sh checks each round's
# result with every net regular and names the nets of its markers for the next round.
#
# Environment: ROUTE_DEF (the design, its changed nets without wires), ROUTE_CELLS (file with the names of
# the added, resized and moved cells), ROUTE_RELEASE (file with the names of nets to route again, may be
# empty), ROUTE_OUT (database written), ROUTE_OUT_DEF (its DEF, for a next round), ROUTE_NETS (file to
# which the names of the routed nets are written), ROUTE_OPENS (file to which the routed nets that the
# router left open are written), ROUTE_DRC (the router's marker file), ROUTE_ITERATIONS, THREADS,
# TECH_LEF, CELL_LEFS, MACRO_LEFS, SIGNAL_LAYERS, CLOCK_LAYERS, ROUTING_ADJUSTMENT.
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $::env(THREADS)
set started [clock seconds]
set handle [open $::env(ROUTE_CELLS)]
set cell_names [split [string trim [read $handle]]]
close $handle
set handle [open $::env(ROUTE_RELEASE)]
set release_names [split [string trim [read $handle]]]
close $handle
if {[llength $cell_names] + [llength $release_names] == 0} {
  error "ECO route: no changed cell and no net to release"
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
# A design read from DEF has no global connection rules, and the later stages connect new cells' supply
# pins by them: they are set as the power grid stage sets them (flow/pdn.tcl).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Ports keep their flag: a port of OpenDB can be made special but not plain again.
proc eco_set_special {net special} {
  foreach term [$net getITerms] {
    if {$special} {
      $term setSpecial
    } else {
      $term clearSpecial
    }
  }
  if {$special} {
    $net setSpecial
  } else {
    $net clearSpecial
  }
}

# changed cells, binned by micron, each box widened by a tenth of a micron on each side
set bins [dict create]
set margin [expr {$units / 10}]
foreach name $cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO route: changed cell $name is not in the design"
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  lassign $area x1 y1 x2 y2
  for {set bx [expr {$x1 / $units}]} {$bx <= $x2 / $units} {incr bx} {
    for {set by [expr {$y1 / $units}]} {$by <= $y2 / $units} {incr by} {
      dict lappend bins $bx,$by $area
    }
  }
}

proc over_changed_cell {x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::units}]} {$bx <= $x2 / $::units} {incr bx} {
    for {set by [expr {$y1 / $::units}]} {$by <= $y2 / $::units} {incr by} {
      if {![dict exists $::bins $bx,$by]} {
        continue
      }
      foreach area [dict get $::bins $bx,$by] {
        lassign $area a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Each routed net becomes special, with its wire's shapes as special wiring and its wire detached and
# kept, unless it has a shape on M1 or M2 over a changed cell. The shapes include the wire's patches
# (RECT): held without them, a patch is free space to the router. Returns a dict of net name to {net wire}.
proc eco_hold_wires {} {
  set held [dict create]
  set shapes 0
  set route_nets 0
  set released 0
  set low_layers {M1 M2}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr route_nets
      } else {
        # A net with one pin, such as an unread input, has nothing to route and gets no guide, which
        # stops the detailed router (DRT-0218): it is held too, with no wiring.
        eco_set_special $net 1
        dict set held [$net getName] [list $net NULL]
      }
      continue
    }
    set boxes {}
    set over 0
    foreach shape [wire_shapes $wire 1] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y x1 y1 x2 y2
        lappend boxes [list via $via $x $y]
        set low [expr {[[$via getBottomLayer] getName] in $low_layers}]
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        lappend boxes [list rect $layer $x1 $y1 $x2 $y2]
        set low [expr {[$layer getName] in $low_layers}]
      }
      if {$low && !$over && [over_changed_cell $x1 $y1 $x2 $y2]} {
        set over 1
      }
    }
    if {$over || [dict exists $::release [$net getName]]} {
      odb::dbWire_destroy $wire
      incr released
      incr route_nets
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $box kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr shapes
    }
    $wire detach
    eco_set_special $net 1
    dict set held [$net getName] [list $net $wire]
  }
  puts "ECO route: [dict size $held] nets held as special wiring ($shapes shapes); $route_nets nets to route,\
    $released of them with wires over a changed cell or named to be routed again"
  return $held
}

proc eco_release_wires {held} {
  dict for {name pair} $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    eco_set_special $net 0
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  puts "ECO route: [dict size $held] held nets given their wires back"
}

# Routed nets that the router left open: the pins and wire shapes of a net, joined where they touch on a
# layer (a via joins its two layers), must form one group. Returns the names of the open nets.
proc touches {a b} {
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  return [expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc find_root {parent_name item} {
  upvar 1 $parent_name parent
  while {[lindex $parent $item] != $item} {
    set item [lindex $parent $item]
  }
  return $item
}
proc open_nets {names} {
  set open {}
  foreach name $names {
    set net [$::block findNet $name]
    # Each item is a list of boxes {layer x1 y1 x2 y2}: a pin's shapes, a wire segment, or a via on its
    # two layers. The pins come first.
    set items {}
    foreach iterm [$net getITerms] {
      set boxes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lappend items $boxes
    }
    foreach bterm [$net getBTerms] {
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend items $boxes
    }
    set pins [llength $items]
    if {$pins < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend open $name
      continue
    }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y x1 y1 x2 y2
        set box [list $x1 $y1 $x2 $y2]
        lappend items [list [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]]
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        lappend items [list [list [$layer getName] $x1 $y1 $x2 $y2]]
      }
    }
    set count [llength $items]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
      lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set joined 0
        foreach a [lindex $items $i] {
          foreach b [lindex $items $j] {
            if {[touches $a $b]} {
              set joined 1
              break
            }
          }
          if {$joined} {
            break
          }
        }
        if {$joined} {
          lset parent [find_root parent $i] [find_root parent $j]
        }
      }
    }
    set root [find_root parent 0]
    for {set i 1} {$i < $pins} {incr i} {
      if {[find_root parent $i] != $root} {
        lappend open $name
        break
      }
    }
  }
  return $open
}

set release [dict create]
foreach name $release_names {
  dict set release $name 1
}
set held [eco_hold_wires]
puts "ECO route: nets held in [expr {[clock seconds] - $started}] s"
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set handle [open $::env(ROUTE_DRC)]
set count [regexp -all -line {^violation type:} [read $handle]]
close $handle
set open [open_nets $routed]
puts "ECO route: [llength $routed] nets routed, $count markers from the router, [llength $open] open nets"
foreach name [lrange $open 0 19] {
  puts "ECO route: open net $name"
}
eco_release_wires $held
write_db $::env(ROUTE_OUT)
write_def $::env(ROUTE_OUT_DEF)
foreach {file names} [list $::env(ROUTE_NETS) $routed $::env(ROUTE_OPENS) $open] {
  set handle [open $file w]
  puts -nonewline $handle [join $names "\n"]
  close $handle
}
puts "ECO route: done in [expr {[clock seconds] - $started}] s"
