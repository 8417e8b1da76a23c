# A clock on the plain place's held net, for the clean-up's clock timing (tests/marker_repair.py)
create_clock -name clock -period 500 [get_ports held_plain_m3_west]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports held_plain_m3_west]
set_load 10 [get_ports held_plain_m3_east]
