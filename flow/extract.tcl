# Parasitics of a routed database, in a session of its own, since extraction adds objects to the block
source $::env(FLOW_DIR)/open.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
