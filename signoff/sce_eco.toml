# Sign-off of the kit-update ECO, on the updated kit and against the frozen design
include = ["signoff/sce.limits.toml", "signoff/sce.sources.toml"]
design = "design.json"
patience = 6

# The RTL is unchanged, so the ECO's netlist is proved against the frozen synthesis.
[files]
synth = "build/flow/results/1_synth.v"
odb = "build/eco/results/eco_final.odb"
gds = "build/eco/results/eco_final.gds"

# updated kit of make kit_update
[[corner]]
name = "SS"
lib = ["build/eco/kit/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/eco/kit/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/eco/kit/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "build/eco/kit/rcx_patterns.rules"

# The ECO keeps the ports, pins, outline and clock tree of the frozen design, and locks the clock-tree
# cells while it legalizes. It replaces banned cells by pairs of another function and repairs timing,
# so netlist, logic and placement differ. Equivalence with the synthesized netlist covers the function.
[frozen]
start = "build/flow/results/11_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "netlist and logic change where a banned cell becomes a pair of another function, placement where cells are added, resized and displaced, and every signal layer where changed nets are rerouted"

# Resized and moved instances, the part of the ECO's 10% that sign-off measures. The whole share, with
# the in-place replacements of banned cells apart, is checks/eco_figures.py's.
[[goal]]
figure = "eco_resized_moved_pct"
value = "100 * (cells_resized + cells_moved) / placed_cells"
max = 10

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan off"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_handshake.acknowledge_q", "u_ring_node.control_handshake.request_q", "u_ring_node.snapshot_handshake.acknowledge_q", "u_ring_node.snapshot_handshake.request_q"]
reason = "request and acknowledge of the ring node's two handshakes, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_handshake.hold_q", "u_ring_node.snapshot_handshake.hold_q"]
to = ["u_ring_node.control_handshake.data_q", "u_ring_node.snapshot_handshake.data_q"]
reason = "handshake data, held from the request until the acknowledge and loaded only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q", "u_reset_sync.stage2_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q", "u_ring_reset_sync.stage2_q"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2_q"]
modes = ["func"]
reason = "the synchronized core reset enters the ring domain through the ring node's two-flop synchronizer (STATUS.core_reset)"

# ports of lanes above LANES
[[allow]]
what = "constant_output"
names = ["wb_tdata[192]", "wb_tdata[193]", "wb_tdata[194]", "wb_tdata[195]", "wb_tdata[196]", "wb_tdata[197]", "wb_tdata[198]", "wb_tdata[199]", "wb_tdata[200]", "wb_tdata[201]", "wb_tdata[202]", "wb_tdata[203]", "wb_tdata[204]", "wb_tdata[205]", "wb_tdata[206]", "wb_tdata[207]", "wb_tdata[208]", "wb_tdata[209]", "wb_tdata[210]", "wb_tdata[211]", "wb_tdata[212]", "wb_tdata[213]", "wb_tdata[214]", "wb_tdata[215]", "wb_tdata[216]", "wb_tdata[217]", "wb_tdata[218]", "wb_tdata[219]", "wb_tdata[220]", "wb_tdata[221]", "wb_tdata[222]", "wb_tdata[223]", "wb_tdata[224]", "wb_tdata[225]", "wb_tdata[226]", "wb_tdata[227]", "wb_tdata[228]", "wb_tdata[229]", "wb_tdata[230]", "wb_tdata[231]", "wb_tdata[232]", "wb_tdata[233]", "wb_tdata[234]", "wb_tdata[235]", "wb_tdata[236]", "wb_tdata[237]", "wb_tdata[238]", "wb_tdata[239]", "wb_tdata[240]", "wb_tdata[241]", "wb_tdata[242]", "wb_tdata[243]", "wb_tdata[244]", "wb_tdata[245]", "wb_tdata[246]", "wb_tdata[247]", "wb_tdata[248]", "wb_tdata[249]", "wb_tdata[250]", "wb_tdata[251]", "wb_tdata[252]", "wb_tdata[253]", "wb_tdata[254]", "wb_tdata[255]"]
reason = "writeback bits of lanes 6 and 7 are zero at six lanes (Interface of the sparse convolution engine, section Writeback beats)"

[[allow]]
what = "unread_input"
names = ["idx_data[48]", "idx_data[49]", "idx_data[50]", "idx_data[51]", "idx_data[52]", "idx_data[53]", "idx_data[54]", "idx_data[55]", "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]", "idx_data[61]", "idx_data[62]", "idx_data[63]", "idx_data[70]", "idx_data[71]"]
reason = "row and valid fields of lanes 6 and 7 are ignored at six lanes (Interface of the sparse convolution engine, section Index words)"

# scan ports in func
# Functional mode holds scan off, so these budgets only bound the chains' end flops at the south edge.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
