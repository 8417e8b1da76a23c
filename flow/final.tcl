# Filler, final database, DEF, netlist and parasitics of sce
source $::env(FLOW_DIR)/open.tcl
load_design $::env(RESULTS)/10_reroute.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

# The database and DEF are written before extraction, which adds parasitic objects to the block.
write_db $::env(RESULTS)/11_final.odb
write_def $::env(RESULTS)/11_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS)/11_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/11_final.spef
