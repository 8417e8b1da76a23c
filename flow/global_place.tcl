# Global placement of sce
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/5_taps.odb
load_constraints
check_supply_pins

# placement
# The target density keeps local density under 70% after repair, the room that the kit-update ECO needs to
# replace four-input AOI and OAI cells by pairs in place.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# port buffers and tie cells
# Every port gets a buffer of its own. The constant writeback bits shared one tie cell, whose net reached 79
# loads over 100 um, and repair_design leaves constant nets alone (run r05), so each load gets its own tie.
# buffer_ports passes over inputs under case analysis, so the scan controls are freed for it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_tie_fanout -separation 1 [lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]

# electrical repair
repair_design

# scan enable tree
# Case analysis holds scan_en and scan_mode constant, and repair_design leaves constant nets alone. We free
# them for one more pass, which buffers the scan enable that every scan flop shares.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_design_area

# setup repair
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -max_utilization 70
report_worst_slack -max -digits 1
report_design_area
global_connect
check_supply_pins

write_db $::env(RESULTS)/6_global_place.odb
