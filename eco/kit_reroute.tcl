# The clean-up of a post-route ECO's routing markers (eco/kit_reroute.sh), one session: the markers of a
# routed database that a check centred on them confirms, and the nets that a routing round routes again
# to remove them.
#
# Markers: the vertical strips of flow/eco_drc.tcl check the whole block, but the router's checker also
# reports markers at the edges of its own tiles that are not there: in run r20's database after the
# line-end patches the strips read 663 markers, 57 of them between two nets, and sign-off's routing check
# found 16, at five places. So each marker of the strips is checked again in a box of REROUTE_BOX um
# centred on it, whose edges stand well away from it, and stands only if that check reports it again.
# Tried on r20's database: the five places stood, and the markers that were tried at tile edges went.
#
# Nets: the ECO's routing rounds (flow/eco_route.tcl) hold every wire that they do not route as special
# wiring, and the router's checks against special wiring leave out end-of-line keep-out, end-of-line
# spacing and corner spacing. A round that routes again only the two nets that a marker names sees every
# other wire at the place as special and can put the same line end back; at r20's five places the
# line-end patches failed on a third wire each time. So the nets that a marker names are routed again,
# and with them every signal net with a wire shape within REROUTE_HALO um of the marker, on its layer or
# the layers next to it, so that the router checks those rules among all of them. A clock net is routed
# again only where a marker names it, since that changes its tree's delays, and eco/kit_reroute.sh then
# times the clock before it keeps the round's result. Tried on r20's database
# after the patches: a halo of 1 um released 546 nets, some of them long, whose new wires made about 300
# corner-spacing markers with held wires along their length; the marker boxes alone (a halo of 0)
# released 11 nets in 238 s, and the check then confirmed 18 markers, 13 of them corner spacing.
#
# Environment: REROUTE_DB (database), REROUTE_CHECKS (marker files of flow/eco_drc.tcl), REROUTE_BOX and
# REROUTE_HALO (um), REROUTE_DIR (work folder for the centred checks), REROUTE_MARKERS (file written: the
# confirmed markers, in the form of flow/eco_markers.py), and, for a routing round, REROUTE_RELEASE (file
# written: the nets to route again), REROUTE_CLOCKS (file written: the clock nets among them), REROUTE_DEF
# (DEF written, the input of flow/eco_route.tcl); THREADS.
source [file join [file dirname [info script]] .. flow eco_common.tcl]
set_thread_count $::env(THREADS)
read_db $::env(REROUTE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set dir $::env(REROUTE_DIR)
file mkdir $dir

# The markers of a checker's report: a list of {kind layer nets {x1 y1 x2 y2}}, box in database units.
# Net names keep the checker's escapes, which flow/eco_patch.tcl's lookup accepts.
proc read_report {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set blocks [regexp -all -inline -line {^violation type:.*\n.*\n.*$} $text]
  if {[regexp -all {violation type:} $text] != [llength $blocks]} {
    error "kit_reroute: unread marker lines in $file"
  }
  set list {}
  foreach block $blocks {
    if {![regexp {violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $block -> kind sources x1 y1 x2 y2 layer]} {
      error "kit_reroute: unread marker in $file: $block"
    }
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend box [expr {int(round($value * $::units))}]
    }
    lappend list [list [string trim $kind] $layer $nets $box]
  }
  return $list
}

proc marker_key {marker} {
  lassign $marker kind layer nets box
  return "$kind/$layer/[join $box ,]"
}

set candidates [dict create]
foreach file $::env(REROUTE_CHECKS) {
  foreach marker [read_report $file] {
    dict set candidates [marker_key $marker] $marker
  }
}

# Each candidate is checked in a box centred on it; a check also decides the candidates in its middle
# half, which stand at least a quarter of the box from its edges.
set half [expr {int(round($::env(REROUTE_BOX) * $units / 2))}]
set quarter [expr {$half / 2}]
set decided [dict create]
set confirmed [dict create]
set index 0
dict for {key marker} $candidates {
  if {[dict exists $decided $key]} {
    continue
  }
  lassign [lindex $marker 3] x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set file $dir/confirm_$index.rpt
  drt::check_drc -box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] \
    -output_file $file -marker_name confirm_$index
  incr index
  set found [dict create]
  foreach item [read_report $file] {
    dict set found [marker_key $item] 1
  }
  dict for {other item} $candidates {
    lassign [lindex $item 3] o1 p1 o2 p2
    if {[dict exists $decided $other] || $o1 < $cx - $quarter || $o2 > $cx + $quarter || $p1 < $cy - $quarter \
        || $p2 > $cy + $quarter} {
      continue
    }
    dict set decided $other 1
    if {[dict exists $found $other]} {
      dict set confirmed $other $item
    }
  }
  if {![dict exists $decided $key]} {
    error "kit_reroute: marker $key is larger than the middle of its own check box"
  }
}
set handle [open $::env(REROUTE_MARKERS) w]
puts $handle "# markers confirmed by a check centred on them, written by eco/kit_reroute.tcl"
dict for {key marker} $confirmed {
  lassign $marker kind layer nets box
  lassign $box x1 y1 x2 y2
  puts $handle [format "%s/%s: %s at (%.4f, %.4f) - (%.4f, %.4f)" $kind $layer [join $nets] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}
close $handle
puts "ECO reroute: [dict size $candidates] markers in the strips, [dict size $confirmed] confirmed by $index centred checks"
if {![info exists ::env(REROUTE_RELEASE)] || [dict size $confirmed] == 0} {
  exit 0
}

# marker areas by layer: {layer x1 y1 x2 y2}, grown by the halo, on the marker's layer and those next to it
set halo [expr {int(round($::env(REROUTE_HALO) * $units))}]
set areas {}
dict for {key marker} $confirmed {
  lassign $marker kind layer nets box
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    error "kit_reroute: marker $key is not on a routing layer"
  }
  lassign $box x1 y1 x2 y2
  set grown [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  set level [$tech_layer getRoutingLevel]
  foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
    set near_layer [$tech findRoutingLayer $near]
    if {$near_layer ne "NULL"} {
      lappend areas [list [$near_layer getName] {*}$grown]
    }
  }
}

proc in_area {layer x1 y1 x2 y2} {
  foreach area $::areas {
    lassign $area name a1 b1 a2 b2
    if {$name eq $layer && $x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
      return 1
    }
  }
  return 0
}

# A clock net is so marked, named so by the tree builder, or on a pin of the kind USE CLOCK.
proc is_clock {net} {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set named [dict create]
dict for {key marker} $confirmed {
  foreach name [lindex $marker 2] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
      error "kit_reroute: net $name of marker $key is not in the design"
    }
    dict set named [$net getName] 1
  }
}
set release {}
set released_clocks {}
set clocks 0
foreach net [$block getNets] {
  if {[dict exists $named [$net getName]] && ![$net isSpecial]} {
    lappend release [$net getName]
    if {[is_clock $net]} {
      lappend released_clocks [$net getName]
    }
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set hit 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y x1 y1 x2 y2
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set layers [list [$layer getName]]
    }
    foreach layer $layers {
      if {[in_area $layer $x1 $y1 $x2 $y2]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      break
    }
  }
  if {!$hit} {
    continue
  }
  if {[is_clock $net]} {
    incr clocks
    continue
  }
  lappend release [$net getName]
}
# A confirmed marker may name only special or clock nets, with no signal wire near it: the release list is
# then empty, no DEF is written, and eco/kit_reroute.sh ends its rounds with the markers left for sign-off.
set handle [open $::env(REROUTE_RELEASE) w]
puts -nonewline $handle [join $release "\n"]
close $handle
set handle [open $::env(REROUTE_CLOCKS) w]
puts -nonewline $handle [join $released_clocks "\n"]
close $handle
if {[llength $release] == 0} {
  file delete -force $::env(REROUTE_DEF)
  puts "ECO reroute: no signal net named by or near the confirmed markers, nothing to route again, $clocks clock nets near them held"
  exit 0
}
write_def $::env(REROUTE_DEF)
puts "ECO reroute: [llength $release] nets named by or near the confirmed markers to route again,\
  [llength $released_clocks] of them clock nets ([join $released_clocks]), $clocks clock nets near them held"
