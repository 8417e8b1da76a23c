# Read one layout of checks/eco_selftest.sh and write it as a database
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
