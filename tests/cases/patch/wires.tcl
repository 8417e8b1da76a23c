# The ECO wires of the marker-repair test (tests/cases/patch/wires.txt) added to its routed database
#
# Each stub leaves its net's wire through a via and runs along its own layer's track to its end point; a
# patch is a path of its own (PATH, POINT, RECT) at that point, as the router writes its minimum-area patches.
# Environment: CASE_ODB (routed database), CASE_WIRES, CASE_OUT (database written).
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(CASE_WIRES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set count 0
foreach line $lines {
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 && [llength $line] != 10} {
    error "wires: unread line $line"
  }
  lassign $line name via_name x1 y1 x2 y2
  set net [$block findNet $name]
  set via [$tech findVia $via_name]
  if {$net eq "NULL" || $via eq "NULL" || [$net getWire] eq "NULL"} {
    error "wires: no routed net $name or no via $via_name"
  }
  # the stub on the via's layer that runs its way, the net's wire on the other
  set stub [$via getBottomLayer]
  set carrier [$via getTopLayer]
  if {([$stub getDirection] eq "VERTICAL") != ($x1 == $x2)} {
    lassign [list $carrier $stub] stub carrier
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $carrier ROUTED
  $encoder addPoint $x1 $y1
  $encoder addTechVia $via
  $encoder addPoint $x2 $y2
  $encoder end
  if {[llength $line] == 10} {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $stub ROUTED
    $encoder addPoint $x2 $y2
    $encoder addRect {*}[lrange $line 6 9]
    $encoder end
  }
  incr count
}
write_db $::env(CASE_OUT)
puts "wires: $count stubs added"
