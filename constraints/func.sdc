# Functional mode of sce, in ps and fF

# clocks
create_clock -name clk -period 938 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off
# Functional operation keeps scan_en and scan_mode low (interface specification, Ports), so every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode off, so the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]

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

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# neighbour index, north
set index_inputs [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -max 610 $index_inputs
set_input_delay {*}$core -min 0 $index_inputs
set_output_delay {*}$core -max 610 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# fill stream, west
set fill_inputs [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_input_delay {*}$core -max 420 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 420 [get_ports fill_tready]
set_output_delay {*}$core -min 0 [get_ports fill_tready]

# writeback stream, east
set_input_delay {*}$core -max 375 [get_ports wb_tready]
set_input_delay {*}$core -min 0 [get_ports wb_tready]
set writeback_outputs [get_ports {wb_tvalid wb_tdata[*] wb_tlast}]
set_output_delay {*}$core -max 375 $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs

# register ring, south
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# Functional mode holds scan_en low, so the scan ports carry nothing that is used. They get half the
# period here, which the chains' end flops beside the south edge meet; shift.sdc times them for shift.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 469 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 469 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
# Chain 15 holds the ring flops.
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n is asserted asynchronously and released through the core reset synchronizer. Its delay to the
# synchronizer and to the outputs that it gates is bounded to one core period.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
# The reset has no clock, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously and released through the ring reset synchronizer, bounded like rst_n.
set_max_delay 938 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset has no clock, so a hold check on it means nothing.
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
# clk and ring_clk are asynchronous. Every path between them enters a two-flop synchronizer or a handshake
# register whose data is held until the synchronized request arrives, so only its delay is bounded, to one
# core period.
set_max_delay 938 -ignore_clock_latency -from $core_registers -to $ring_registers
# Hold between asynchronous clocks has no meaning, the synchronizers take care of metastability.
set_false_path -hold -from $core_registers -to $ring_registers
# The same bound from the ring node back to the core.
set_max_delay 938 -ignore_clock_latency -from $ring_registers -to $core_registers
# Hold between asynchronous clocks has no meaning, the synchronizers take care of metastability.
set_false_path -hold -from $ring_registers -to $core_registers
