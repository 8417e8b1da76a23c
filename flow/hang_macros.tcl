# Hangs each SRAM clock pin on a driver of its own beside the pin, fed from a net of the register tree that
# arrives early enough for the SRAM's input hold
#
# The SRAM inputs need 50 ps of hold at every corner and keep 450 ps or more of setup slack at SS, so the
# pins arrive ahead of the registers on purpose. On the nearest leaf they came about 10 ps after the mean,
# and the repair stage put about 2,700 hold buffers at their inputs (run r28). A long wire into the 25 fF
# pin keeps its delay at FF while the cells halve theirs ("Run r33: trace of r28's stopped SRAM clock
# trial"), so the driver stands beside the pin and the wire from the tree ends at its input. The pins hang first on the nearest net above the leaves;
# after the leaf balance each SRAM moves, a round at a time, to the nearest net within reach whose arrival
# puts its clock in a window judged by timing at SS, TT and FF: SRAM_CLOCK_HOLD of hold slack at its
# inputs, as much at its outputs, and SETUP_MARGIN at its inputs. A far tap gets a buffer of its own at the
# tap point, so that the balanced tree carries one buffer input and not the wire. The SRAM's own pins are
# not sinks of the leaf balance (flow/balance_leaves.tcl).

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

# buffers of the ungated core tree: the tree builder's and the leaf balance's, and with leaves, those that
# drive register clock pins
proc tree_nodes {leaves} {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clkbuf_|clock_delay)} [$inst getName]] || ![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [clock_root [[$inst findITerm A] getNet]] ne "clk"} {
      continue
    }
    if {!$leaves} {
      set registers 0
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} {
        continue
      }
    }
    lappend nodes $inst
  }
  if {[llength $nodes] == 0} {
    error "no buffer of the core clock tree found"
  }
  return $nodes
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# late clock arrival of a rise at a pin, {corner ps}
proc late_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {key time} [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max] {
    lassign $key clock corner
    if {$clock eq "clk"} {
      dict set arrivals $corner [picoseconds $time]
    }
  }
  return $arrivals
}

proc worst_slack_at {corner side args} {
  set ends [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  picoseconds [[lindex $ends 0] slack]
}

# {corner {input_hold input_setup output_hold arrival}} of one SRAM, in ps
proc sram_timing {macro} {
  set name [$macro getName]
  set inputs [get_pins -quiet "$name/wd_in* $name/addr_in* $name/ce_in $name/we_in"]
  set outputs [get_pins "$name/rd_out*"]
  set arrivals [late_arrival "$name/clk"]
  set timing {}
  foreach corner $::env(CORNERS) {
    dict set timing $corner [list [worst_slack_at $corner min -to $inputs] [worst_slack_at $corner max -to $inputs] \
      [worst_slack_at $corner min -through $outputs] [dict get $arrivals $corner]]
  }
  return $timing
}

# {net pin distance iterm} over the output nets of the tree nodes: the load pin of each net nearest to a point.
# The driver's wire joins a net where it already passes, so a leaf buffer's input beside the SRAM brings
# the net of the node above it within reach.
proc tap_points {nodes x y skip} {
  set points {}
  foreach node $nodes {
    set net [[$node findITerm Y] getNet]
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $skip} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $d < $best_distance} {
        set best $iterm
        set best_distance $d
      }
    }
    if {$best ne ""} {
      lappend points [list $net "[[$best getInst] getName]/[[$best getMTerm] getName]" $best_distance $best]
    }
  }
  lsort -integer -index 2 $points
}

# Elmore delay of the platform's clock wire (51 ohm/um, 0.145 fF/um) into a driver input, in ps, for a
# length in um; the same at every corner
proc wire_delay {length} {
  expr {0.0514 * $length * (0.1445 * $length / 2 + 1.2)}
}

# The nearest tap within reach um whose late arrival, through the SRAM's clock path, falls between the
# earliest and the latest allowed arrival at every corner, and 0. Failing that, the nearest that meets the
# latest, or else the one that comes nearest to it, and 1; then the excess over the latest arrival. A tap
# further than isolate um gets a buffer of its own, whose delay is taken as the driver's.
proc pick_tap {points offsets earliest latest reach isolate} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set fallback ""
  set closest ""
  set closest_excess 0
  foreach point $points {
    lassign $point net pin d iterm
    set length [expr {double($d) / $units}]
    if {$length > $reach} {
      break
    }
    set stages [expr {$length > $isolate ? 2 : 1}]
    set arrival [late_arrival $pin]
    set excess -1e9
    set early 0
    dict for {corner limit} $latest {
      set predicted [expr {[dict get $arrival $corner] + $stages * [dict get $offsets $corner] + [wire_delay $length]}]
      set excess [expr {max($excess, $predicted - $limit)}]
      if {$predicted < [dict get $earliest $corner]} {
        set early 1
      }
    }
    if {$excess <= 0 && !$early} {
      return [list $point 0 0]
    }
    if {$excess <= 0 && $fallback eq ""} {
      set fallback $point
    }
    if {$closest eq "" || $excess < $closest_excess} {
      set closest $point
      set closest_excess $excess
    }
  }
  if {$fallback ne ""} {
    return [list $fallback 1 0]
  }
  return [list $closest 1 $closest_excess]
}

# driver place beside the pin, outside the macro and its halo
proc driver_place {macro} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [[$macro findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  set outline [$macro getBBox]
  set left [expr {[$outline xMin] / $units}]
  set bottom [expr {[$outline yMin] / $units}]
  set right [expr {[$outline xMax] / $units}]
  set top [expr {[$outline yMax] / $units}]
  set clear [expr {$::env(MACRO_HALO) + 0.5}]
  set sides [list [list [expr {$x - $left}] [expr {$left - $clear - 1.0}] $y] \
    [list [expr {$right - $x}] [expr {$right + $clear}] $y] \
    [list [expr {$y - $bottom}] $x [expr {$bottom - $clear - 0.3}]] \
    [list [expr {$top - $y}] $x [expr {$top + $clear}]]]
  lrange [lindex [lsort -real -index 0 $sides] 0] 1 2
}

# First hang, before the constraints and the leaf balance: each pin on a driver beside it, on the nearest
# net of the tree above the leaves, which the balance leaves alone.
# ::sram_clocks holds {macro driver near tap} by SRAM: near is the driver or the first delay buffer in front
# of it, tap the tap buffer or "".
proc hang_macros {macros buffer} {
  set nodes [tree_nodes 0]
  set ::sram_clocks {}
  foreach macro $macros {
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found x y
    set net [lindex [lindex [tap_points $nodes $x $y {}] 0] 0]
    $pin connect $net
    set name [$macro getName]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins "$name/clk"] -location [driver_place $macro] \
      -buffer_name sram_clock -net_name sram_clock
    set driver [[[$pin getNet] getFirstOutput] getInst]
    dict set ::sram_clocks $name [list $macro $driver $driver ""]
  }
}

# Moves each SRAM whose clock falls outside its window to another tap, a round at a time, after the leaf
# balance, which delays launch and capture registers alike. The latest allowed arrival gives the inputs hold
# slack of hold, the earliest keeps as much on the SRAM's output hold and SETUP_MARGIN on its input setup.
# Where no tap falls inside, the SRAM takes the nearest tap that meets the latest arrival, and delay buffers
# in front of its driver, one a round. Taps lie within reach um of the driver, and one further than isolate
# um gets a buffer at the tap point (tap_buffer, else the delay buffer): a wire hung on a tree net delays every register below that net after
# their balance (run r34: 43 um on a depth-3 net slowed its subtree by 27 ps at FF, and the repair stage
# left 43 hold endpoints short).
proc advance_macros {hold delay_buffer reach isolate rounds {tap_buffer ""}} {
  if {$tap_buffer eq ""} {
    set tap_buffer $delay_buffer
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nodes [tree_nodes 1]
  set skip {}
  dict for {name entry} $::sram_clocks {
    lappend skip [[lindex $entry 1] getName]
  }

  # The repair stage's estimate prices clock wire at the platform's 51 ohm/um; the tree is judged on M5.
  # The SRAM hang is judged on the former, which decides the hold buffers.
  source $::env(PLATFORM_DIR)/setRC.tcl

  # padded SRAMs and delay buffers by SRAM, over both calls
  if {![info exists ::sram_padded]} {
    set ::sram_padded {}
    set ::sram_delays {}
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    # Every SRAM is timed and its tap picked before any change, so that a round costs one timing update.
    set changes {}
    dict for {name entry} $::sram_clocks {
      lassign $entry macro driver near tap
      set timing [sram_timing $macro]
      set input [late_arrival "[$near getName]/A"]
      set latest {}
      set earliest {}
      set offsets {}
      set late 0
      set early 0
      set excess -1e9
      dict for {corner figures} $timing {
        lassign $figures input_hold input_setup output_hold arrival
        dict set latest $corner [expr {$arrival + $input_hold - $hold}]
        set limit [expr {$arrival - ($output_hold - $hold)}]
        if {$corner eq "slow"} {
          set limit [expr {max($limit, $arrival - ($input_setup - $::env(SETUP_MARGIN)))}]
        }
        dict set earliest $corner $limit
        dict set offsets $corner [expr {$arrival - [dict get $input $corner]}]
        set excess [expr {max($excess, $hold - $input_hold)}]
        if {$input_hold < $hold} {
          set late 1
        }
        if {$arrival < $limit} {
          set early 1
        }
      }
      if {$late || ($early && $name ni $::sram_padded)} {
        lassign [$near getLocation] x y
        lassign [pick_tap [tap_points $nodes $x $y $skip] $offsets $earliest $latest $reach $isolate] point pad short
        if {$pad} {
          lappend ::sram_padded $name
        }
        # A tap that is still short of the latest arrival replaces the present one only if it comes nearer.
        if {$short > 0} {
          puts "$name: no tap within $reach um meets its latest arrival, the best one by [format %.1f $short] ps"
        }
        set head [expr {$tap ne "" ? $tap : $near}]
        if {$point ne "" && ($short <= 0 || $short < $excess) && [lindex $point 0] ne [[$head findITerm A] getNet]} {
          lappend changes [list $name tap $point]
        }
      } elseif {$early} {
        lappend changes [list $name delay]
      }
    }

    set moved 0
    set pads 0
    foreach change $changes {
      lassign $change name kind point
      lassign [dict get $::sram_clocks $name] macro driver near tap
      if {$kind eq "tap"} {
        lassign $point net pin d iterm
        if {$tap ne ""} {
          [$tap findITerm A] disconnect
          [$tap findITerm A] connect $net
          $tap setLocation {*}[[$iterm getInst] getLocation]
          if {[[$tap getMaster] getName] ne $tap_buffer} {
            $tap swapMaster [[ord::get_db] findMaster $tap_buffer]
          }
        } else {
          [$near findITerm A] disconnect
          [$near findITerm A] connect $net
          if {double($d) / $units > $isolate} {
            # The tap buffer stands at the tap point, so that the tree net carries its input and not the wire.
            set tap [buffer_in_front $near $tap_buffer [[$iterm getInst] getLocation] sram_clock_tap]
            lappend skip [$tap getName]
          }
        }
        incr moved
      } else {
        # too early for the window on a tap that meets the latest arrival: one delay buffer more
        set near [buffer_in_front $near $delay_buffer [$driver getLocation] sram_clock_delay]
        lappend skip [$near getName]
        dict incr ::sram_delays $name
        incr pads
      }
      dict set ::sram_clocks $name [list $macro $driver $near $tap]
    }
    puts "SRAM clock round $round: $moved moved, $pads delay buffers"
    if {$moved == 0 && $pads == 0} {
      break
    }
  }

  puts "SRAM clock pins, platform clock wire: tree net, wire to it (um), delay buffers, then by corner the hold and setup slack at the inputs, the hold slack at the outputs and the\
    late arrival (ps)"
  dict for {name entry} $::sram_clocks {
    lassign $entry macro driver near tap
    set count [expr {[dict exists $::sram_delays $name] ? [dict get $::sram_delays $name] : 0}]
    if {$tap ne ""} {
      lassign [$tap getLocation] tap_x tap_y
      lassign [$near getLocation] near_x near_y
      set wire [expr {abs($tap_x - $near_x) + abs($tap_y - $near_y)}]
      set head $tap
    } else {
      set wire [tap_length $near]
      set head $near
    }
    set line "$name on [[[$head findITerm A] getNet] getName] [format %.1f [expr {double($wire) / $units}]] um,\
      tap buffer [expr {$tap ne ""}], $count"
    dict for {corner figures} [sram_timing $macro] {
      append line " | $corner"
      foreach figure $figures {
        append line " [format %.1f $figure]"
      }
    }
    puts $line
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A buffer of the given cell in front of a buffer's input, at a location in database units; returns it.
proc buffer_in_front {inst cell location name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  estimate_parasitics -placement
  insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/A"] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $name -net_name $name
  [[[$inst findITerm A] getNet] getFirstOutput] getInst
}

# distance from a buffer to the nearest other load pin of its input net, in database units
proc tap_length {buffer} {
  lassign [$buffer getLocation] x y
  set best ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  if {$best eq ""} {
    return 0
  }
  return $best
}
