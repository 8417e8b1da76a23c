# Kit-update ECO of sce, last step: filler, database, DEF, netlist and parasitics on the updated rules
# Inputs from the environment: ECO_IN, ECO_FINAL (path without suffix), KIT_RC, EXTRACT_RULES.
source $::env(FLOW_DIR)/open.tcl
load_design $::env(ECO_IN)
source $::env(KIT_RC)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

# The database and DEF are written before extraction, which adds parasitic objects to the block.
write_db $::env(ECO_FINAL).odb
write_def $::env(ECO_FINAL).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(ECO_FINAL).v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(ECO_FINAL).spef
