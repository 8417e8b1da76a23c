# Written by tests/cases/eco/make_eco_cases.py
create_clock -name clk -period 938 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]
