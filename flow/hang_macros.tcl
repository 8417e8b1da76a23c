# Connects SRAM clock pins to the nearest leaf of the core clock's register tree

proc clock_root {net} {
  # Follows a clock net up through buffers to the port; an ICG or another root ends the walk.
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc hang_macros {macros} {
  set block [ord::get_db_block]

  # leaves: tree buffers that drive register clock pins, on the ungated core tree
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [clock_root [[$inst findITerm A] getNet]] eq "clk"} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf buffer of the core clock tree found"
  }

  foreach macro $macros {
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set net [[$best findITerm Y] getNet]
    $pin connect $net
    set units [$block getDbUnitsPerMicron]
    puts "[$macro getName]/clk on [$net getName] from [$best getName],\
      [format %.1f [expr {double($best_distance) / $units}]] um away"
  }
}
