# Detailed routing of sce
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/9_global_route.odb

# The kit has no antenna rules and no diode cell, so there is no antenna repair.
# Run r05 left 6 violations from the 7th iteration on, and each stubborn-tile round then took 5.5
# minutes with no gain, so the router stops after 12.
detailed_route -output_drc $::env(REPORTS)/10_route_drc.rpt -output_maze $::env(REPORTS)/10_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1
check_antennas -report_file $::env(REPORTS)/10_antenna.rpt
global_connect
check_supply_pins

write_db $::env(RESULTS)/10_detail_route.odb
