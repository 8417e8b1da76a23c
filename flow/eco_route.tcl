# Routing of an ECO's nets on a routed design, with every other wire held
#
# The router of this OpenROAD takes a routed database as a start and goes over the whole block again. In
# run r08 that left 2,828 markers after its first pass (M1 and M2 spacing) for 67 hold buffers, and its
# repair passes hardly reduced them. Here the wires of every net that the ECO did not touch become
# special wiring for the time of the routing: the global and detailed routers leave special nets alone
# and see their shapes as fixed, so only the ECO's nets are routed. The held wires are then given back
# to their nets unchanged.
#
# The session starts from the ECO's DEF, not its database: on a database that a detailed routing wrote,
# the router's last step (writing the pin access points back) stopped on a segmentation fault, and from
# the DEF it did not.
#
# A held net whose wires on M1 and M2 pass over a changed cell can block that cell's pins, so it is
# routed with the ECO's nets. Where the router's markers still name a held net after the first round, that
# net is released and routed in a second round, for up to three rounds.
#
# Environment: ROUTE_DEF (the ECO's design, its changed nets without wires), ROUTE_CELLS (file with the
# names of the added, resized and moved cells), ROUTE_OUT (database written), ROUTE_DRC (marker file),
# ROUTE_ITERATIONS, THREADS, TECH_LEF, CELL_LEFS, MACRO_LEFS, SIGNAL_LAYERS, CLOCK_LAYERS, ROUTING_ADJUSTMENT.
# With no changed cell it ends at once and leaves ROUTE_OUT as the ECO wrote it.
set_thread_count $::env(THREADS)
set started [clock seconds]
set handle [open $::env(ROUTE_CELLS)]
set cell_names [split [string trim [read $handle]]]
close $handle
if {[llength $cell_names] == 0} {
  puts "ECO route: no changed cell, nothing to route"
  exit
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
# kept, unless it has a shape on M1 or M2 over a changed cell. Returns a dict of net name to {net wire}.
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
          lassign [$shape getViaXY] x y
          lappend boxes [list via $via $x $y]
          set low [expr {[[$via getBottomLayer] getName] in $low_layers}]
        } else {
          lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set low [expr {[[$shape getTechLayer] getName] in $low_layers}]
        }
        if {$low && !$over && [over_changed_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set over 1
        }
      }
    }
    if {$over} {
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
    $released of them with wires over a changed cell"
  return $held
}

# Releases the held nets that the marker file names: their old wires are destroyed, so that they are
# routed again.
proc eco_release_marked {held_name drc_report} {
  upvar 1 $held_name held
  set handle [open $drc_report]
  set released 0
  foreach line [split [read $handle] "\n"] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach {match marked} [regexp -all -inline {net:(\S+)} $line] {
      set found [$::block findNet $marked]
      if {$found eq "NULL"} {
        set found [$::block findNet [string map {\\ ""} $marked]]
      }
      if {$found eq "NULL"} {
        puts "ECO route: a marker names net $marked, which is not in the design"
        continue
      }
      set name [$found getName]
      if {![dict exists $held $name]} {
        continue
      }
      lassign [dict get $held $name] net wire
      if {$wire eq "NULL"} {
        continue
      }
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      eco_set_special $net 0
      # A detached wire is given back to its net before it is destroyed (ODB-0062 otherwise).
      $wire attach $net
      odb::dbWire_destroy $wire
      dict unset held $name
      incr released
    }
  }
  close $handle
  puts "ECO route: $released held nets named by markers released to be routed"
  return $released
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

proc markers {drc_report} {
  set handle [open $drc_report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set held [eco_hold_wires]
puts "ECO route: nets held in [expr {[clock seconds] - $started}] s"
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
# Markers left after six passes mostly stand against held wires, which only a release can clear. A round
# that releases nothing gives the router its whole count of passes on the nets that it has routed.
set released 1
for {set round 1} {$round <= 3} {incr round} {
  set iterations [expr {$round < 3 && $released ? min(6, $::env(ROUTE_ITERATIONS)) : $::env(ROUTE_ITERATIONS)}]
  if {$round == 1} {
    global_route -allow_congestion -verbose
  } else {
    global_route -end_incremental
  }
  detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $iterations -verbose 1
  set count [markers $::env(ROUTE_DRC)]
  puts "ECO route: round $round left $count markers"
  if {$count == 0 || $round == 3 || !$released} {
    break
  }
  # The incremental global route routes the nets that change from here on, those released.
  global_route -start_incremental
  set released [eco_release_marked held $::env(ROUTE_DRC)]
}
eco_release_wires $held
puts "ECO route: done in [expr {[clock seconds] - $started}] s, $count markers"
write_db $::env(ROUTE_OUT)
