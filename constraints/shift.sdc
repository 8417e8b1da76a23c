# Scan shift mode of sce, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan on
# Shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# Port delays count from the mean clock arrival at the registers. Every port takes half the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set half 5000

# core clock ports
# Scan chain 15 holds the ring-clock flops, so its ports go with the ring clock.
set core_inputs [get_ports {idx_valid idx_data[*] fill_tvalid fill_tdata[*] fill_tlast wb_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {idx_ready fill_tready wb_tvalid wb_tdata[*] wb_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[15]}]
set_input_delay {*}$ring -max $half $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $half $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# The shift protocol holds both resets released. With the synchronizers bypassed, a reset would otherwise reach
# the handshake outputs combinationally, a path that half the period in and half out cannot hold.
set_case_analysis 1 [get_ports rst_n]
# The ring reset is held released for the same reason.
set_case_analysis 1 [get_ports ring_rst_n]

# clock crossings
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
# The two clocks come from separate ports and stay asynchronous in shift. No chain crosses between them, and
# the functional crossings keep their bound of one core period through synchronizers and handshakes.
set_max_delay 938 -ignore_clock_latency -from $core_registers -to $ring_registers
# Hold between asynchronous clocks has no meaning, the synchronizers take care of metastability.
set_false_path -hold -from $core_registers -to $ring_registers
# The same bound from the ring node back to the core.
set_max_delay 938 -ignore_clock_latency -from $ring_registers -to $core_registers
# Hold between asynchronous clocks has no meaning, the synchronizers take care of metastability.
set_false_path -hold -from $ring_registers -to $core_registers
