# Write the placement parasitics of one case of checks/selftest.sh as SPEF
foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CASE_SPEF)
