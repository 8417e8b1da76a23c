# Global routing of sce, with repair on its parasitics at the corners that CORNERS names
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/8_cts.odb
set ::clock_tree_built 1
load_constraints

# routing
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/9_congestion.rpt -verbose

# repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 72
set_case_analysis 0 [get_ports scan_en]

# Hold repair, legalized and routed again until the legalized routes keep the margin's first half.
# In run r07 a single round met the 10 ps margin on the unlegalized buffers, and legalizing its 452
# buffers (moves up to 18 um) and routing their nets again left -3.1 ps; the routed database then read
# -6.5 ps. Each further round repairs on the routes of the legalized placement.
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 72
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/9_congestion_repaired.rpt
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "hold round %d: worst hold %.1f ps after legalization, scan enable free" $round $hold]
  if {$hold >= $::env(HOLD_MARGIN) / 2.0} {
    break
  }
}
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/9_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
