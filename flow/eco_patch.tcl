# Corner-spacing and end-of-line repair by line-end patches on a routed database: one session of
# flow/eco_patch.sh
#
# The ECO routes its nets with every other wire held as special wiring, and the router's checks leave out
# corner spacing against special wiring: in run r11, 49 of sign-off's 53 routing markers were corner
# spacing between an ECO wire's line end and a held wire's line end on the next track, their ends level
# or a few nanometres apart along the track. Such a pair meets the rules once the two ends overlap along
# the track, since the two wires then stand at the ordinary track spacing (18 nm on M2 and M3). A patch
# extends one of the two line ends along its own track, at its own width, past the other's end.
#
# Each marker gets up to four candidates: either end extended to overlap by PATCH_OVERLAPS (first value,
# then second).
#
# End-of-line keep-out and end-of-line spacing between two nets are line ends of the two facing each other
# on one track, closer than the rule allows. In run r14 one of the two ends was a minimum-area patch of the
# router (a RECT in the wire) reaching towards the other end. A candidate moves that patch to the far end of
# its own line: the wire is written again without it, and the same length is added at the line's other
# end, so that the line keeps its area. flow/eco_patch.sh runs this script once as a baseline and then once a pass: a pass reads
# the database again, applies the patches accepted so far and the next candidate of each marker still
# open, and checks the tiles around the markers with the router's own check. A candidate is accepted
# where its marker is gone and no marker near it is new against the baseline; the database itself is
# never changed by a rejected candidate, since each pass starts from the input again.
#
# Environment: PATCH_DB (input database), PATCH_MARKERS (marker lists of flow/eco_markers.py),
# PATCH_MODE (baseline, trial or final), PATCH_PASS (the candidate index of a trial), PATCH_DIR (work
# folder: baseline.txt, accepted.txt, pass reports), PATCH_OUT (database written by final), PATCH_TILE
# (check tile, um), PATCH_OVERLAPS (overlaps along the track, nm), THREADS.
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $::env(THREADS)
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set mode $::env(PATCH_MODE)
set dir $::env(PATCH_DIR)
set nm [expr {$units / 1000.0}]

proc dbu {microns} {
  return [expr {int(round($microns * $::units))}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [regsub -all {([][])} $name {\\\1}]]
  }
  return $net
}

# Rectangles of a net's wire on one layer: segments and vias, then the patches (RECT)
proc net_rects {net layer_name} {
  set out {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $out
  }
  foreach shape [wire_shapes $wire 1] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend out [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    } elseif {[[lindex $shape 1] getName] eq $layer_name} {
      lappend out [lrange $shape 2 5]
    }
  }
  return $out
}

# markers: id -> {kind layer nets {x1 y1 x2 y2}} in database units
set markers [dict create]
foreach file $::env(PATCH_MARKERS) {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(.+)/(\S+): (.*) at \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} $line \
        -> kind layer nets x1 y1 x2 y2]} {
      error "eco_patch: unread marker line in $file: $line"
    }
    set box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    dict set markers "$kind/$layer/[join $box ,]" [list $kind $layer $nets $box]
  }
  close $handle
}

# A wire as a list of operations, from its decoder; a patch (RECT) carries its offsets, read from the
# wire's data, and its point and layer. wire_encode writes such a list back; written unchanged, every net
# of run r14's database came back with the same data.
proc wire_ops {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend raw [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set k 0
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list PATH [$decoder getLayer] [$decoder getWireType] {}] }
      1 { lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType] {}] }
      2 { lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] {}] }
      3 { lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] {}] }
      4 { lappend ops [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend ops [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend ops [list VIA [$decoder getVia] [$decoder getJunctionId]] }
      7 { lappend ops [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]] }
      8 {
        lappend ops [list RECT {*}[lindex $raw $k] {*}[$decoder getPoint] [[$decoder getLayer] getName]]
        incr k
      }
      9 { lappend ops [list ITERM [$decoder getITerm]] }
      10 { lappend ops [list BTERM [$decoder getBTerm]] }
      11 {
        set last [lindex $ops end]
        lset ops end [lreplace $last end end [$decoder getRule]]
      }
      12 { break }
      default { error "eco_patch: unknown wire opcode $op" }
    }
  }
  if {$k != [llength $raw]} {
    error "eco_patch: $k patches decoded against [llength $raw] in the wire's data"
  }
  return $ops
}

proc wire_encode {wire ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set map [dict create]
  foreach item $ops {
    switch [lindex $item 0] {
      PATH {
        lassign $item - layer type rule
        $encoder newPath $layer $type {*}$rule
      }
      JUNCTION {
        lassign $item - old type rule
        $encoder newPath [dict get $map $old] $type {*}$rule
      }
      SHORT - VWIRE {
        lassign $item kind old layer type rule
        set call [expr {$kind eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
        $encoder $call [dict get $map $old] $layer $type {*}$rule
      }
      POINT {
        lassign $item - x y old
        dict set map $old [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $item - x y ext old
        dict set map $old [$encoder addPoint $x $y $ext]
      }
      VIA {
        lassign $item - via old
        dict set map $old [$encoder addVia $via]
      }
      TECH_VIA {
        lassign $item - via old
        dict set map $old [$encoder addTechVia $via]
      }
      RECT {
        lassign $item - dx1 dy1 dx2 dy2
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      ITERM { $encoder addITerm [lindex $item 1] }
      BTERM { $encoder addBTerm [lindex $item 1] }
    }
  }
  $encoder end
}

# The index of a patch in a wire's operations that covers RECT on LAYER and stands as a path of its own
# (PATH, POINT, RECT), whose point no later path starts from; -1 if there is none.
proc patch_index {ops layer rect} {
  for {set i 2} {$i < [llength $ops]} {incr i} {
    set item [lindex $ops $i]
    if {[lindex $item 0] ne "RECT" || [lindex $item 7] ne $layer} {
      continue
    }
    lassign $item - dx1 dy1 dx2 dy2 px py
    if {[list [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]] ne $rect} {
      continue
    }
    set point [lindex $ops [expr {$i - 1}]]
    if {[lindex [lindex $ops [expr {$i - 2}]] 0] ne "PATH" || [lindex $point 0] ni {POINT POINT_EXT}} {
      return -1
    }
    set next [lindex [lindex $ops [expr {$i + 1}]] 0]
    if {$next ni {"" PATH JUNCTION SHORT VWIRE}} {
      return -1
    }
    set jid [lindex $point end]
    foreach later [lrange $ops $i end] {
      if {[lindex $later 0] in {JUNCTION SHORT VWIRE} && [lindex $later 1] == $jid} {
        return -1
      }
    }
    return $i
  }
  return -1
}

# Rectangles in the layer's own axes: along the track first, then across it
proc along {rect vertical} {
  lassign $rect x1 y1 x2 y2
  return [expr {$vertical ? [list $y1 $x1 $y2 $x2] : $rect}]
}

# Candidates for a corner-spacing marker between two nets: the pair of line ends whose gap is the
# marker's box, and either end extended along its track past the other's.
proc corner_candidates {net_a rects_a net_b rects_b layer vertical box} {
  lassign $box bx1 by1 bx2 by2
  set best ""
  set best_error 3
  foreach ra $rects_a {
    foreach rb $rects_b {
      lassign $ra ax1 ay1 ax2 ay2
      lassign $rb cx1 cy1 cx2 cy2
      set gx1 [expr {min($ax2, $cx2)}]
      set gx2 [expr {max($ax1, $cx1)}]
      set gy1 [expr {min($ay2, $cy2)}]
      set gy2 [expr {max($ay1, $cy1)}]
      if {$gx2 < $gx1 || $gy2 < $gy1} {
        continue
      }
      set fit [expr {max(abs($gx1 - $bx1), abs($gx2 - $bx2), abs($gy1 - $by1), abs($gy2 - $by2))}]
      if {$fit < $best_error} {
        set best_error $fit
        set best [list $ra $rb]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best ra rb
  set list {}
  foreach overlap $::overlaps {
    set e [expr {int(round($overlap * $::nm))}]
    foreach {own own_net other} [list $ra $net_a $rb $rb $net_b $ra] {
      lassign [along $own $vertical] o1 c1 o2 c2
      lassign [along $other $vertical] t1 - t2 -
      if {$o2 <= $t1} {
        set patch [list [expr {$o2 - 2}] $c1 [expr {$t1 + $e}] $c2]
      } else {
        set patch [list [expr {$t2 - $e}] $c1 [expr {$o1 + 2}] $c2]
      }
      lappend list [list add [$own_net getName] $layer {*}[along $patch $vertical]]
    }
  }
  return $list
}

# Candidates for an end-of-line marker between two nets: the two line ends that face each other on one
# track across the marker, and for each end that is a patch of its own, that patch moved to the far end
# of its line.
proc end_candidates {net_a rects_a net_b rects_b layer vertical box} {
  lassign [along $box $vertical] b1 - b2 -
  set best ""
  foreach ra $rects_a {
    foreach rb $rects_b {
      lassign [along $ra $vertical] a1 ac1 a2 ac2
      lassign [along $rb $vertical] d1 dc1 d2 dc2
      if {$ac2 <= $dc1 || $dc2 <= $ac1} {
        continue
      }
      set gap [expr {max($a1, $d1) - min($a2, $d2)}]
      set g1 [expr {min($a2, $d2)}]
      set g2 [expr {max($a1, $d1)}]
      if {$gap < 0 || $g2 < $b1 - 50 || $g1 > $b2 + 50} {
        continue
      }
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $ra $rb]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best gap ra rb
  set list {}
  foreach {own own_net own_rects other} [list $ra $net_a $rects_a $rb $rb $net_b $rects_b $ra] {
    lassign [along $own $vertical] o1 c1 o2 c2
    lassign [along $other $vertical] t1 - t2 -
    set facing_high [expr {$o2 <= $t1}]
    # the patch that makes this end: a rectangle of the net's own patches ending at the line end
    set ops [wire_ops [$own_net getWire]]
    set patch ""
    foreach item $ops {
      if {[lindex $item 0] ne "RECT" || [lindex $item 7] ne $layer} {
        continue
      }
      lassign $item - dx1 dy1 dx2 dy2 px py
      set rect [list [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]]
      lassign [along $rect $vertical] p1 pc1 p2 pc2
      if {$pc1 < $c2 && $c1 < $pc2 && ($facing_high ? $p2 == $o2 : $p1 == $o1)} {
        set patch $rect
        break
      }
    }
    if {$patch eq "" || [patch_index $ops $layer $patch] < 0} {
      continue
    }
    lassign [along $patch $vertical] p1 pc1 p2 pc2
    # the rest of the line on this track, grown from the patch outwards through touching shapes
    set span [list $p1 $p2]
    set rest ""
    set grown 1
    while {$grown} {
      set grown 0
      foreach rect $own_rects {
        if {$rect eq $patch} {
          continue
        }
        lassign [along $rect $vertical] r1 rc1 r2 rc2
        if {$rc2 <= $pc1 || $pc2 <= $rc1 || $r2 < [lindex $span 0] || $r1 > [lindex $span 1]} {
          continue
        }
        if {$rest eq ""} {
          set rest [list $r1 $r2]
          set grown 1
        } elseif {$r1 < [lindex $rest 0] || $r2 > [lindex $rest 1]} {
          set rest [list [expr {min($r1, [lindex $rest 0])}] [expr {max($r2, [lindex $rest 1])}]]
          set grown 1
        }
        set span [list [expr {min($r1, [lindex $span 0])}] [expr {max($r2, [lindex $span 1])}]]
      }
    }
    if {$rest eq ""} {
      continue
    }
    lassign $rest q1 q2
    if {$facing_high} {
      set length [expr {$p2 - $q2}]
      set moved [list [expr {$q1 - $length}] $pc1 [expr {$q1 + 2}] $pc2]
    } else {
      set length [expr {$q1 - $p1}]
      set moved [list [expr {$q2 - 2}] $pc1 [expr {$q2 + $length}] $pc2]
    }
    if {$length <= 0} {
      continue
    }
    lappend list [list move [$own_net getName] $layer {*}$patch {*}[along $moved $vertical]]
  }
  return $list
}

set overlaps $::env(PATCH_OVERLAPS)
set candidates [dict create]
set skipped [dict create]
dict for {id marker} $markers {
  lassign $marker kind layer nets box
  if {[llength $nets] != 2} {
    dict set skipped $id "not a marker between two nets"
    continue
  }
  if {$kind ni {"Corner Spacing" Lef58EolKeepOut Lef58SpacingEndOfLine}} {
    dict set skipped $id "no candidate for $kind"
    continue
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    dict set skipped $id "not on a routing layer"
    continue
  }
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  lassign $box bx1 by1 bx2 by2
  set rects {}
  foreach name $nets {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "eco_patch: net $name of marker $id is not in the design"
    }
    set near {}
    foreach rect [net_rects $net $layer] {
      lassign $rect x1 y1 x2 y2
      if {$x2 >= $bx1 - 200 && $x1 <= $bx2 + 200 && $y2 >= $by1 - 200 && $y1 <= $by2 + 200} {
        lappend near $rect
      }
    }
    lappend rects $net $near
  }
  if {$kind eq "Corner Spacing"} {
    set list [corner_candidates {*}$rects $layer $vertical $box]
    set reason "no pair of line ends spans the marker"
  } else {
    set list [end_candidates {*}$rects $layer $vertical $box]
    set reason "no facing line end that is a patch of its own"
  }
  if {[llength $list] == 0} {
    dict set skipped $id $reason
    continue
  }
  dict set candidates $id $list
}

# A patch is {add NET LAYER box} or {move NET LAYER old_box new_box}; each is applied once a session.
set applied [dict create]
proc apply_patch {kind net_name layer args} {
  set key [list $kind $net_name $layer {*}$args]
  if {[dict exists $::applied $key]} {
    return
  }
  dict set ::applied $key 1
  set net [$::block findNet $net_name]
  if {$kind eq "move"} {
    set ops [wire_ops [$net getWire]]
    set index [patch_index $ops $layer [lrange $args 0 3]]
    if {$index < 0} {
      error "eco_patch: net $net_name has no patch [lrange $args 0 3] on $layer to move"
    }
    wire_encode [$net getWire] [lreplace $ops [expr {$index - 2}] $index]
    set args [lrange $args 4 7]
  } elseif {$kind ne "add"} {
    error "eco_patch: unknown patch kind $kind"
  }
  lassign $args x1 y1 x2 y2
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
  $encoder end
}

# A work file of lines "id<TAB>value" as a dict; a missing file is an empty one
proc read_table {file} {
  set table [dict create]
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {$line ne ""} {
        lassign [split $line "\t"] id value
        dict set table $id $value
      }
    }
    close $handle
  }
  return $table
}

# accepted: id -> patch
set accepted [read_table $dir/accepted.txt]
dict for {id patch} $accepted {
  apply_patch {*}$patch
}

# The tiles of the check: every tile of the grid that a marker's neighbourhood touches
set tile [dbu $::env(PATCH_TILE)]
set tiles [dict create]
dict for {id list} $candidates {
  lassign [lindex [dict get $markers $id] 3] bx1 by1 bx2 by2
  for {set tx [expr {($bx1 - 1000) / $tile}]} {$tx <= ($bx2 + 1000) / $tile} {incr tx} {
    for {set ty [expr {($by1 - 1000) / $tile}]} {$ty <= ($by2 + 1000) / $tile} {incr ty} {
      dict set tiles $tx,$ty 1
    }
  }
}

proc check_tiles {tag} {
  set found [dict create]
  set index 0
  foreach key [lsort [dict keys $::tiles]] {
    lassign [split $key ,] tx ty
    set file $::dir/check_${tag}_$index.rpt
    drt::check_drc -box [list [expr {$tx * $::tile}] [expr {$ty * $::tile}] [expr {($tx + 1) * $::tile}] \
      [expr {($ty + 1) * $::tile}]] -output_file $file -marker_name ${tag}_$index
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach block [regexp -all -inline -line {^violation type:.*\n.*\n.*$} $text] {
      if {![regexp {violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $block -> kind sources x1 y1 x2 y2 layer]} {
        error "eco_patch: unread marker in $file: $block"
      }
      set box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      dict set found "$kind/$layer/[join $box ,]" $box
    }
    if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline -line {^violation type:.*\n.*\n.*$} $text]]} {
      error "eco_patch: unread marker lines in $file"
    }
    incr index
  }
  puts "ECO patch: $tag check of [dict size $::tiles] tiles, [dict size $found] markers"
  return $found
}

proc near {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  return [expr {$x2 >= $a1 && $x1 <= $a2 && $y2 >= $b1 && $y1 <= $b2}]
}

if {$mode eq "baseline"} {
  set found [check_tiles baseline]
  set handle [open $dir/baseline.txt w]
  dict for {id box} $found {
    puts $handle "$id\t$box"
  }
  close $handle
  set handle [open $dir/markers.txt w]
  dict for {id marker} $markers {
    if {[dict exists $skipped $id]} {
      puts $handle "$id\tskipped: [dict get $skipped $id]"
    } elseif {![dict exists $found $id]} {
      puts $handle "$id\tabsent from the baseline check"
    } else {
      puts $handle "$id\t[llength [dict get $candidates $id]] candidates"
    }
  }
  close $handle
  puts "ECO patch: [dict size $markers] markers read, [dict size $candidates] with candidates, [dict size $skipped] skipped"
} elseif {$mode eq "trial"} {
  if {![file exists $dir/baseline.txt]} {
    error "eco_patch: no baseline check in $dir"
  }
  set baseline [read_table $dir/baseline.txt]
  set pass $::env(PATCH_PASS)
  set trials [dict create]
  dict for {id list} $candidates {
    if {[dict exists $accepted $id] || ![dict exists $baseline $id] || $pass >= [llength $list]} {
      continue
    }
    set patch [lindex $list $pass]
    apply_patch {*}$patch
    dict set trials $id $patch
  }
  puts "ECO patch: pass $pass tries [dict size $trials] patches beside [dict size $accepted] accepted"
  if {[dict size $trials] == 0} {
    exit 0
  }
  set found [check_tiles pass$pass]
  set handle [open $dir/accepted.txt a]
  set log [open $dir/pass_$pass.txt w]
  set taken 0
  dict for {id patch} $trials {
    lassign [lindex [dict get $markers $id] 3] ax1 ay1 ax2 ay2
    foreach {px1 py1 px2 py2} [lrange $patch 3 end] {
      set ax1 [expr {min($ax1, $px1)}]
      set ay1 [expr {min($ay1, $py1)}]
      set ax2 [expr {max($ax2, $px2)}]
      set ay2 [expr {max($ay2, $py2)}]
    }
    set area [list [expr {$ax1 - 300}] [expr {$ay1 - 300}] [expr {$ax2 + 300}] [expr {$ay2 + 300}]]
    set new {}
    dict for {fid box} $found {
      if {[near $box $area] && ![dict exists $baseline $fid]} {
        lappend new $fid
      }
    }
    if {[dict exists $found $id]} {
      puts $log "$id\t$patch\tmarker stays"
    } elseif {[llength $new]} {
      puts $log "$id\t$patch\tnew markers: [join $new {; }]"
    } else {
      puts $log "$id\t$patch\taccepted"
      puts $handle "$id\t$patch"
      incr taken
    }
  }
  close $log
  close $handle
  puts "ECO patch: pass $pass accepted $taken of [dict size $trials] patches"
} elseif {$mode eq "final"} {
  write_db $::env(PATCH_OUT)
  puts "ECO patch: [dict size $accepted] patches written to $::env(PATCH_OUT)"
} else {
  error "eco_patch: unknown PATCH_MODE $mode"
}
