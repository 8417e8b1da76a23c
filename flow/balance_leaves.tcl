# Evens out the clock arrival of the tree's leaves by delay buffers at the inputs of the early ones
#
# The tree builder balances the clock gates' subtrees against the free branches only coarsely, about
# +-60 ps at this size. We raise every leaf buffer's mean register arrival to a common target, a high
# percentile of the leaves of its clock, one delay buffer a round.

# Flop clock pins. The reset synchronizers' flops have no scan twin; in run r26 their leaf buffer, whose
# pins were not counted, stayed 55 ps before the mean arrival at SS. The SRAM clock pins stay out: they
# arrive ahead of the registers on purpose (flow/hang_macros.tcl).
proc clock_sink {cell name} {
  expr {[regexp {^S?DFF|^SDF} $cell] && $name eq "CLK"}
}

proc leaf_arrivals {} {
  # {leaf {clock mean}} over tree buffers that drive register clock pins
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    # A clock gate that drives registers is a leaf too.
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match "ICG*" $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output eq "NULL"} {
      continue
    }
    set total 0.0
    set count 0
    set clock ""
    foreach pin [get_pins -of_objects [get_nets [$output getName]]] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set name [get_property $pin lib_pin_name]
      if {![clock_sink $cell $name]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set clock [get_full_name [lindex $clocks 0]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count > 0} {
      dict set leaves $inst [list $clock [expr {$total / $count}]]
    }
  }
  return $leaves
}

proc leaf_targets {leaves percentile} {
  set values {}
  dict for {leaf entry} $leaves {
    dict lappend values [lindex $entry 0] [lindex $entry 1]
  }
  set targets {}
  dict for {clock means} $values {
    set sorted [lsort -real $means]
    set index [expr {int(($percentile / 100.0) * ([llength $sorted] - 1))}]
    dict set targets $clock [lindex $sorted $index]
  }
  return $targets
}

proc report_leaves {leaves targets} {
  dict for {clock target} $targets {
    set low 1e9
    set high -1e9
    set count 0
    dict for {leaf entry} $leaves {
      lassign $entry leaf_clock mean
      if {$leaf_clock ne $clock} {
        continue
      }
      set low [expr {min($low, $mean)}]
      set high [expr {max($high, $mean)}]
      incr count
    }
    puts "$clock: $count leaves, mean arrival [format %.1f $low] to [format %.1f $high] ps, target [format %.1f $target] ps"
  }
}

# A leaf buffer that also clocks gates gets its delay on its register pins alone, through split_buffer,
# which drives them as the leaf did: in the first trial of run r25 a BUFx2 behind such a leaf drove 17
# registers and their arrival rose by 100 ps.
proc leaf_delay_pins {leaf} {
  set master [[$leaf getMaster] getName]
  if {[string match "ICG*" $master]} {
    return [list [get_pins "[$leaf getName]/CLK"] 0]
  }
  set registers {}
  set others 0
  foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[clock_sink $cell $name]} {
      lappend registers $pin
    } else {
      incr others
    }
  }
  if {$others} {
    return [list $registers 1]
  }
  return [list [get_pins "[$leaf getName]/A"] 0]
}

proc balance_leaves {buffer split_buffer percentile tolerance rounds} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set leaves [leaf_arrivals]
  set targets [leaf_targets $leaves $percentile]
  report_leaves $leaves $targets
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    dict for {leaf entry} $leaves {
      lassign $entry clock mean
      if {$mean >= [dict get $targets $clock] - $tolerance} {
        continue
      }
      lassign [$leaf getLocation] x y
      lassign [leaf_delay_pins $leaf] pins split
      insert_buffer -buffer_cell [expr {$split ? $split_buffer : $buffer}] -load_pins $pins \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name clock_delay -net_name clock_delay
      incr inserted
    }
    estimate_parasitics -placement
    set leaves [leaf_arrivals]
    puts "round $round: $inserted delay buffers"
    report_leaves $leaves $targets
    if {$inserted == 0} {
      break
    }
  }
}

# Moves a leaf buffer that stands far from its registers to their centroid
#
# Behind a clock gate whose registers are spread over the die, the tree builder left some leaf buffers 40 to
# 95 um from their sinks, and their register clock pins then broke the clock slew limit (run r05).
proc place_leaves {distance} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    # A clock gate that drives registers is a leaf too.
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match "ICG*" $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set name [[$iterm getMTerm] getName]
      if {[clock_sink $cell $name]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    lassign [$inst getLocation] left bottom
    if {abs($x - $left) + abs($y - $bottom) > $distance * $units} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr moved
    }
  }
  puts "leaf buffers moved to their registers: $moved"
}

