# flow/eco_route.tcl up to its global routing, which writes the held nets' special wiring instead
proc global_route {args} {
  set handle [open $::env(HELD_OUT) w]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            puts $handle [list [$net getName] [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] \
              [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        } else {
          puts $handle [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  close $handle
  exit 0
}
source flow/eco_route.tcl
