# Detailed placement and the placed timing report of sce
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/6_scan_chains.odb
load_constraints

detailed_placement
optimize_mirroring

# setup repair after legalization
# Legalization moves cells off their global positions, which costs the tightest paths a few picoseconds.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/7_detail_place.odb

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_place.tcl
