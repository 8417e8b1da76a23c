# Kit-update ECO of sce, first step: every banned instance replaced at its place
#
# The updated kit bans cells below x1 and the four-input AOI and OAI families (doc/spec.rst, "Kit
# update"). The frozen design uses no cell below x1, and of the families only AOI22x1, AOI211x1 and
# OAI22x1. Each banned instance gives way to the same function as an AND-OR or OR-AND cell followed by an
# inverter, in the banned instance's threshold: the first cell takes its origin, the inverter the sites
# to its east. The new cells are legalized with every other cell locked and a free site on each side, so
# that no neighbour moves and every neighbour's pins keep their access, and only the nets of the new
# cells are routed again, with every other wire held (flow/eco_route.tcl).
#
# Inputs from the environment: ECO_IN (frozen database), ECO_OUT, ECO_CAUSES (an instance and its cause a
# line), ECO_ROUTE (path and stem of the routing session's DEF and cell list).
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco_common.tcl
load_design $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# banned function: {pair cell, inverter}
set pairs {
  AOI22x1 {AO22x1 INVx1}
  AOI211x1 {AO211x2 INVx1}
  OAI22x1 {OA22x2 INVx1}
}

remove_fillers

# replacement
set added {}
set causes {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} $master -> base threshold]} {
    continue
  }
  if {[regexp {xp[0-9]} $base]} {
    error "kit ECO: $master of [$inst getName] is below x1 and has no replacement here"
  }
  if {![dict exists $pairs $base]} {
    continue
  }
  lassign [dict get $pairs $base] gate_name inverter_name
  set gate_master [$db findMaster ${gate_name}_ASAP7_75t_$threshold]
  set inverter_master [$db findMaster ${inverter_name}_ASAP7_75t_$threshold]
  if {$gate_master eq "NULL" || $inverter_master eq "NULL"} {
    error "kit ECO: no ${gate_name} or ${inverter_name} in threshold $threshold"
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set output [$inst findITerm Y]
  set output_net [$output getNet]
  set gate [odb::dbInst_create $block $gate_master eco_ban_${name}_a]
  set inverter [odb::dbInst_create $block $inverter_master eco_ban_${name}_b]
  set middle [odb::dbNet_create $block eco_ban_${name}_net]
  $middle setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin eq "Y" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set target [$gate findITerm $pin]
    if {$target eq "NULL"} {
      error "kit ECO: ${gate_name} has no pin $pin of $master"
    }
    $iterm disconnect
    $target connect $net
  }
  $output disconnect
  [$gate findITerm Y] connect $middle
  [$inverter findITerm A] connect $middle
  if {$output_net ne "NULL"} {
    [$inverter findITerm Y] connect $output_net
  }
  $gate setOrient $orient
  $inverter setOrient $orient
  $gate setLocation $x $y
  $inverter setLocation [expr {$x + [$gate_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  $inverter setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  lappend added $gate $inverter
  lappend causes [list $name ban]
  dict incr counts $master
}
dict for {master count} $counts {
  puts "kit ECO: $count $master replaced"
}
puts "kit ECO: [expr {[llength $added] / 2}] banned instances replaced by [llength $added] cells"

# legalization of the new cells, every other cell locked, and their nets' wires destroyed; they are
# routed again in a session of its own, from the DEF, with every other wire held (flow/eco_route.tcl)
legalize_only $added
set rerouted [destroy_cell_wires $added]
puts "kit ECO: wires of $rerouted nets destroyed"
global_connect
check_supply_pins

set handle [open $::env(ECO_CAUSES) w]
puts $handle "# instance and cause, written by eco/kit_replace.tcl"
foreach cause $causes {
  puts $handle [join $cause "\t"]
}
close $handle
write_db $::env(ECO_OUT)
set handle [open $::env(ECO_ROUTE)_cells.txt w]
foreach inst $added {
  puts $handle [$inst getName]
}
close $handle
write_def $::env(ECO_ROUTE).def
