name,figure,value
sce,bench_tile_group_cycles,1728
sce,cell_area_um2,9799.66
sce,core_area_um2,38929
sce,die_area_um2,40689.1
sce,excepted_endpoints,562
sce,exceptions,18
sce,hold_slack_ns,0.003112
sce,max_delays_ns,0.938
sce,period_ns,0.938
sce,power_mw,95.7562
sce,setup_slack_ns,0.011323
sce,synth_cells,57146
sce,timed_endpoints,36963
sce,wire_length_um,410119
