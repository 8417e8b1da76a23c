name,figure,value
sce,bench_tile_group_cycles,1728
sce,cell_area_um2,10067.2
sce,core_area_um2,38668.5
sce,die_area_um2,40422.8
sce,excepted_endpoints,562
sce,exceptions,18
sce,hold_slack_ns,-0.01331
sce,max_delays_ns,0.938
sce,period_ns,0.938
sce,power_mw,96.1597
sce,setup_slack_ns,-0.040955
sce,synth_cells,57773
sce,timed_endpoints,34361
sce,wire_length_um,400839
