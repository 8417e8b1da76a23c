# Written by tests/cases/checks/make_layout_cases.py
create_clock -name clk -period 155 [get_ports clk]
set_input_delay 0 -clock clk [get_ports din]
set_output_delay -50 -clock clk [get_ports dout]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
