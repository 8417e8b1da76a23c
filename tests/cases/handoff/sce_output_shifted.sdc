# Constraints of the small stand-in of sce with the output budget 1 ps off, in ps and fF
create_clock -name clk -period 938 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max 400 [get_ports {a[*]}]
set_input_delay -clock clk -min 0 [get_ports {a[*]}]
set_output_delay -clock clk -max 401 [get_ports y]
set_output_delay -clock clk -min 0 [get_ports y]
set_load 10 [all_outputs]
