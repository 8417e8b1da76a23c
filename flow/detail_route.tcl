# Detailed routing of sce
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/9_global_route.odb

# The kit has no antenna rules and no diode cell, so there is no antenna repair.
detailed_route -output_drc $::env(REPORTS)/10_route_drc.rpt -output_maze $::env(REPORTS)/10_maze.log \
  -save_guide_updates -verbose 1
check_antennas -report_file $::env(REPORTS)/10_antenna.rpt
global_connect
check_supply_pins

write_db $::env(RESULTS)/10_detail_route.odb
