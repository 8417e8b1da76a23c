# Read one placed case of checks/selftest.sh and write it as a database
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach threshold {R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
