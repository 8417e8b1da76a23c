# Extract the routed wires of checks/eco_selftest.sh with one set of rules
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_def $::env(CASE_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CASE_RULES)
write_spef $::env(CASE_SPEF)
