# Post-route ECO of sce: repair on the extracted parasitics, then incremental routing of what changed
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/10_detail_route.odb
set ::clock_tree_built 1
load_constraints

# parasitics
# The placement estimate comes first, so that the nets that repair changes get one. The extracted
# parasitics then stand for every other net.
estimate_parasitics -placement
read_spef -corner slow $::env(OBJECTS)/10_detail_route.spef
read_spef -corner fast $::env(OBJECTS)/10_detail_route.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# snapshot
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# repair
# The scan enable is left free, so that hold repair also covers the shift paths between flops.
global_route -start_incremental
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 75
set_case_analysis 0 [get_ports scan_en]

# placement of new and resized cells
# Every other cell is locked, so that legalization moves only what the repair touched.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: $changed new or resized instances"

# wires of nets whose pins changed or moved
# A threshold swap keeps the cell's layout, so its wires stay.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master "" footprint
  return $footprint
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists location_before($name)] || $location_before($name) ne [$inst getLocation]
      || [footprint $master_before($name)] ne [footprint [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/10_eco_congestion.rpt

# routing
# The router goes over the whole block again, which takes most of an hour, so it runs only when a net
# lost its wires.
if {$destroyed > 0} {
  detailed_route -output_drc $::env(REPORTS)/10_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -save_guide_updates -verbose 1
}
global_connect
check_supply_pins

write_db $::env(RESULTS)/10_eco.odb
