# Design-rule markers of one vertical strip of a routed database, every net regular, for the ECO's
# routing rounds (flow/eco_route.sh)
#
# The detailed router's checks against special wiring leave out corner spacing and end-of-line keep-out,
# so a round that routed its nets among held wires is checked here on the restored design. A check of
# the whole block in one session took over 28 GB, and a quarter of it 16 to 29 GB, under a minute each.
#
# Environment: DRC_DB (database), DRC_STRIP and DRC_STRIPS (this strip's index from 0, and the count),
# DRC_OUT (marker file written).
read_db $::env(DRC_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {([$die dx] + $::env(DRC_STRIPS) - 1) / $::env(DRC_STRIPS)}]
set x1 [expr {[$die xMin] + $::env(DRC_STRIP) * $width}]
set x2 [expr {min($x1 + $width, [$die xMax])}]
drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $::env(DRC_OUT) -marker_name eco
puts "ECO check: strip $::env(DRC_STRIP) of $::env(DRC_STRIPS), [[$block findMarkerCategory eco] getMarkerCount] markers"
