# Abstract of sce for placement and routing at the top
read_db $::env(HANDOFF_ODB)

# The NPU routes nothing over the block below M8, so every layer that the block uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
