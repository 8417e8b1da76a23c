# Parasitics of a routed database, in a session of its own, since extraction adds objects to the block
# The extraction reads each layer's and via's resistance from the layer RC set-up, which load_design
# sources (and, for the kit-update ECO, KIT_RC after it), as flow/final.tcl and eco/kit_final.tcl do.
# Without it, run r16's repair timed idx_ready at +13.1 ps on the database after replacement, which
# the final database's extraction and sign-off read at -0.6 ps.
source $::env(FLOW_DIR)/open.tcl
load_design $::env(EXTRACT_DB)
if {[info exists ::env(KIT_RC)] && $::env(KIT_RC) ne ""} {
  source $::env(KIT_RC)
}
define_process_corner -ext_model_index 0 X
# The kit-update ECO extracts with the updated rules, named in EXTRACT_RULES.
if {[info exists ::env(EXTRACT_RULES)]} {
  set rules $::env(EXTRACT_RULES)
} else {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
