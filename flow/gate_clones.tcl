# Clock gates of sce cloned by register group and built into the register tree
#
# The tree builder puts every clock gate on a tree of its own ("Clock net "clk" for macros has 82
# sinks"), apart from the registers' tree, and the two share only the clock port's buffer. It then pads
# the register tree by about 90 ps to match the gates' tree and their branches, which reach 195 ps below
# the requantizer's gates, whose 676 registers span 208 um (run r25). So every path between a gated and
# an ungated register had about 300 ps of clock path that launch and capture do not share.
#
# Here each gate is cloned so that each clone clocks one compact group of its registers. During tree
# building a stand-in flop takes each gate's clock pin, so that the builder clusters the gates with
# the registers around them on one tree. The gates then take their stand-ins' places, and each drives
# its group directly. The clones share their original's enable and test enable nets: the logic check
# of sign-off takes cloned gates.

# Groups of at most `size` sinks within `span` um on each side, by halving the longer side at the median
proc gate_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width <= $span && $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 $half-1] $size $span] [gate_groups [lrange $sorted $half end] $size $span]]
}

# Clones each clock gate by group, as `cell`, each clone at its group's centroid. Returns the gates.
proc clone_gates {size span cell} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock gate cell $cell is not in the library"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set all {}
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm [expr {$x / $units}] [expr {$y / $units}]]
    }
    if {[llength $items] == 0} {
      error "clock gate [$gate getName] clocks nothing"
    }
    $gate swapMaster $master
    set index 0
    foreach group [gate_groups $items $size $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        [$inst findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
      $inst setPlacementStatus PLACED
      lappend all $inst
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates cloned into [llength $all] ($clones clones), at most $size sinks within $span um each"
  return $all
}

# Stand-in flops on the gates' clock pins, for the tree builder
proc stand_in_gates {gates cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set pairs {}
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      error "clock gate [$gate getName] is not on the clock port's net"
    }
    set flop [odb::dbInst_create $block $master "[$gate getName]_stand_in"]
    lassign [$gate getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $net
    $pin disconnect
    lappend pairs [list $gate $flop]
  }
  return $pairs
}

# Each gate takes its stand-in's place on the tree
proc replace_stand_ins {pairs} {
  foreach pair $pairs {
    lassign $pair gate flop
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] eq "clk"} {
      error "the tree builder left [$flop getName] off the tree"
    }
    foreach iterm [$flop getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $flop
    [$gate findITerm CLK] connect $net
  }
  puts "clock gates: [llength $pairs] gates on the register tree"
}
