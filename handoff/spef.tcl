# Parasitics of one hand-off level

# The rules must hold exactly one process model, which then serves every corner.
set handle [open $::env(HANDOFF_RULES)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $handle]]
close $handle
if {$models != 1} {
  error "$::env(HANDOFF_RULES) holds $models process models, one extraction can't stand for every corner"
}

# Each layer's and via's resistance comes from the level's layer RC set-up (HANDOFF_RC), as in the flow's
# extraction (flow/extract.tcl). Its figures are in the Liberty's units, so one of the level's Liberty
# files is read first (HANDOFF_LIBS).
read_liberty [lindex $::env(HANDOFF_LIBS) 0]
read_db $::env(HANDOFF_ODB)
source $::env(HANDOFF_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
