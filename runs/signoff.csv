name,figure,value
sce,bench_tile_group_cycles,1728
sce,cell_area_um2,9283.67
sce,core_area_um2,38929
sce,die_area_um2,40689.1
sce,excepted_endpoints,562
sce,exceptions,18
sce,hold_slack_ns,0.003057
sce,max_delays_ns,0.938
sce,period_ns,0.938
sce,power_mw,97.5833
sce,setup_slack_ns,0.014413
sce,synth_cells,57146
sce,timed_endpoints,37989
sce,wire_length_um,388953
sce_eco,bench_tile_group_cycles,1728
sce_eco,cell_area_um2,9379.07
sce_eco,core_area_um2,38929
sce_eco,die_area_um2,40689.1
sce_eco,eco_changed_cells,6160
sce_eco,eco_resized_moved_pct,0.00292133
sce_eco,excepted_endpoints,562
sce_eco,exceptions,18
sce_eco,hold_slack_ns,0.005036
sce_eco,max_delays_ns,0.938
sce_eco,period_ns,0.938
sce_eco,power_mw,97.904
sce_eco,setup_slack_ns,0.004673
sce_eco,synth_cells,57146
sce_eco,timed_endpoints,37989
sce_eco,wire_length_um,392035
