# Functional mode of the small stand-in of sce, in ps and fF

# clocks
create_clock -name clk -period 938 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [get_ports {a[*]}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 [get_ports y]
set_output_delay {*}$core -min 0 [get_ports y]
