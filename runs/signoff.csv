name,figure,value
sce,bench_tile_group_cycles,1728
sce,cell_area_um2,9341.32
sce,core_area_um2,38929
sce,die_area_um2,40689.1
sce,excepted_endpoints,562
sce,exceptions,18
sce,hold_slack_ns,0.005083
sce,max_delays_ns,0.938
sce,period_ns,0.938
sce,power_mw,97.4168
sce,setup_slack_ns,0.035622
sce,synth_cells,57076
sce,timed_endpoints,38019
sce,wire_length_um,395434
sce_eco,bench_tile_group_cycles,1728
sce_eco,cell_area_um2,9436.28
sce_eco,core_area_um2,38929
sce_eco,die_area_um2,40689.1
sce_eco,eco_changed_cells,6144
sce_eco,eco_resized_moved_pct,0.0101645
sce_eco,excepted_endpoints,562
sce_eco,exceptions,18
sce_eco,hold_slack_ns,0.005076
sce_eco,max_delays_ns,0.938
sce_eco,period_ns,0.938
sce_eco,power_mw,97.7161
sce_eco,setup_slack_ns,0.025763
sce_eco,synth_cells,57076
sce_eco,timed_endpoints,38019
sce_eco,wire_length_um,398542
