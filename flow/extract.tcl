# Parasitics of a routed database, in a session of its own, since extraction adds objects to the block
source $::env(FLOW_DIR)/open.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
# The kit-update ECO extracts with the updated rules, named in EXTRACT_RULES.
if {[info exists ::env(EXTRACT_RULES)]} {
  set rules $::env(EXTRACT_RULES)
} else {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
