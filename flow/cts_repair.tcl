# Setup and hold repair of sce after the clock tree, at SS and FF
# The scan chains were ordered by clock leaf after the tree (flow/scan_reorder.py).
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/8_2_scan_reorder.odb
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold repair
# The scan enable is left free, so that the hold repair also covers the shift paths between flops.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 72
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/8_cts.odb

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
