# The routed database of the marker-repair test: tests/cases/patch/design.def on the flow's layers
#
# Environment: CASE_DEF, CASE_ODB (database written), CASE_DRC (the router's marker file), PLATFORM_DIR,
# TECH_LEF, CELL_LEFS, SIGNAL_LAYERS, CLOCK_LAYERS, ROUTING_ADJUSTMENT, ROUTE_ITERATIONS, THREADS.
set_thread_count $::env(THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# supply rails, as flow/pdn.tcl lays them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
global_route -verbose
detailed_route -output_drc $::env(CASE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_db $::env(CASE_ODB)
