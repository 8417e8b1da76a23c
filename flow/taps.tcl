# Well taps of sce
source $::env(FLOW_DIR)/open.tcl
read_db $::env(RESULTS)/4_pdn.odb

# The kit's rule is a tap within 30 um along each well. A tap every 25 um puts every cell within 12.5 um,
# and each row piece beside a macro starts and ends with one.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_taps.odb
