# Implementation stages of sce, from RTL to the detailed-placed database

include flow/config.mk

RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
OBJECTS = $(BUILD)/objects
STAGE = python3 flow/stage.py --build $(BUILD)
OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit

export DESIGN LANES RESULTS REPORTS OBJECTS THREADS
export FLOW_DIR = flow
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS MACROS DONT_USE_CELLS
export SS_LIBS FF_LIBS TT_LIBS
export SYNTH_LIBS = $(SS_LIBS)
export RTL_FILES DFF_LIB ABC_DRIVER_CELL ABC_LOAD ABC_DELAY TIEHI_CELL TIELO_CELL MIN_BUFFER
export UTILIZATION ASPECT SITE DIE_MARGIN MACRO_HALO BANK_CHANNEL WEIGHT_CHANNEL EAST_STRIP SIGNAL_LAYERS CLOCK_LAYERS
export WEST_PIN_LAYER EAST_PIN_LAYER NORTH_PIN_LAYER SOUTH_PIN_LAYER
export PLACE_DENSITY TAP_CELL TAP_DISTANCE
export CLOCK_BUFFER CLOCK_DELAY_BUFFER SRAM_CLOCK_HOLD GATE_GROUP_SINKS GATE_GROUP_SPAN GATE_CELL GATE_STAND_IN SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT ROUTE_ITERATIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_BUFFER FILL_CELLS PHYSICAL_CELLS ECO_SLEW_BUFFER ECO_ROUTE_ROUNDS ECO_CHECK_STRIPS
export PATCH_OVERLAPS PATCH_TILE ECO_VIEW_SETUP_MARGIN ECO_UNBUFFER_MARGIN ECO_UNBUFFER_HOLD_ROOM ECO_PORT_BUFFERS
export PLATFORM_DIR
export FUNC_SDC = constraints/func.sdc
export TMPDIR = /tmp
export TERM ?= dumb
# The Python stages that change the database (scan stitching and reordering) take sets in name order
# (flow/scan_common.py); the hash seed is fixed as well, so that any order that a set or a hash gives
# repeats from one build to the next.
export PYTHONHASHSEED = 0

SYNTH_ENV = DESIGN LANES DONT_USE_CELLS ABC_DELAY ABC_LOAD ABC_DRIVER_CELL TIEHI_CELL TIELO_CELL MIN_BUFFER
FLOORPLAN_ENV = UTILIZATION ASPECT SITE DIE_MARGIN MACRO_HALO BANK_CHANNEL WEIGHT_CHANNEL EAST_STRIP SIGNAL_LAYERS CLOCK_LAYERS WEST_PIN_LAYER EAST_PIN_LAYER NORTH_PIN_LAYER SOUTH_PIN_LAYER
PLACE_ENV = PLACE_DENSITY TAP_CELL TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS TIEHI_CELL TIELO_CELL
COMMON = flow/stage.py flow/open.tcl flow/eco_reserve.tcl

.PHONY: kit synth floorplan scan pdn taps global_place scan_chains detail_place place check_flow cts_tree scan_reorder cts global_route detail_route eco patch reroute final gds power_sources

kit:
	@$(STAGE) --name kit --inputs flow/kit.py --outputs $(SS_LIBS) $(FF_LIBS) $(TT_LIBS) -- \
	  python3 flow/kit.py $(LIB_SOURCE) $(KIT) $(notdir $(SS_LIBS) $(FF_LIBS) $(TT_LIBS))

synth: kit
	@mkdir -p $(RESULTS) $(REPORTS) $(OBJECTS)
	@$(STAGE) --name 1_synth --env $(SYNTH_ENV) \
	  --inputs $(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/cell_report.py $(COMMON) $(SS_LIBS) \
	  --outputs $(RESULTS)/1_synth.v $(REPORTS)/1_synth.txt -- \
	  sh -c 'yosys -c flow/synth.tcl && python3 flow/cell_report.py --stat $(REPORTS)/synth_stat.json --libs $(SS_LIBS) > $(REPORTS)/1_synth.txt && cat $(REPORTS)/1_synth.txt'

floorplan: synth
	@$(STAGE) --name 2_floorplan --env $(FLOORPLAN_ENV) \
	  --inputs $(RESULTS)/1_synth.v flow/floorplan.py flow/check_floorplan.py $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/2_floorplan.odb -- \
	  $(OPENROAD_PYTHON) flow/floorplan.py

scan: floorplan
	@$(STAGE) --name 3_scan \
	  --inputs $(RESULTS)/2_floorplan.odb flow/scan_swap.py $(COMMON) \
	  --outputs $(RESULTS)/3_scan.odb -- \
	  $(OPENROAD_PYTHON) flow/scan_swap.py

pdn: scan
	@$(STAGE) --name 4_pdn \
	  --inputs $(RESULTS)/3_scan.odb flow/pdn.tcl $(COMMON) \
	  --outputs $(RESULTS)/4_pdn.odb -- \
	  $(OPENROAD) flow/pdn.tcl

taps: pdn
	@$(STAGE) --name 5_taps --env $(PLACE_ENV) \
	  --inputs $(RESULTS)/4_pdn.odb flow/taps.tcl $(COMMON) \
	  --outputs $(RESULTS)/5_taps.odb -- \
	  $(OPENROAD) flow/taps.tcl

global_place: taps
	@$(STAGE) --name 6_global_place --env $(PLACE_ENV) \
	  --inputs $(RESULTS)/5_taps.odb flow/global_place.tcl $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/6_global_place.odb -- \
	  $(OPENROAD) flow/global_place.tcl

# Scan chains are stitched by location once the flops have their global places.
scan_chains: global_place
	@$(STAGE) --name 6_scan_chains \
	  --inputs $(RESULTS)/6_global_place.odb flow/scan_stitch.py flow/scan_common.py $(COMMON) \
	  --outputs $(RESULTS)/6_scan_chains.odb $(REPORTS)/scan_chains.txt -- \
	  $(OPENROAD_PYTHON) flow/scan_stitch.py 6_global_place.odb 6_scan_chains.odb

detail_place: scan_chains
	@$(STAGE) --name 7_detail_place --env $(PLACE_ENV) \
	  --inputs $(RESULTS)/6_scan_chains.odb flow/detail_place.tcl flow/report_place.tcl flow/cell_report.py flow/check_floorplan.py flow/place_picture.py $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/7_detail_place.odb $(REPORTS)/7_place.txt $(REPORTS)/place.png $(REPORTS)/place_units.png -- \
	  sh -c '$(OPENROAD) flow/detail_place.tcl \
	    && $(OPENROAD_PYTHON) flow/cell_report.py --odb $(RESULTS)/7_detail_place.odb --libs $(SS_LIBS) >> $(REPORTS)/7_place.txt \
	    && $(OPENROAD_PYTHON) flow/check_floorplan.py $(RESULTS)/7_detail_place.odb >> $(REPORTS)/7_place.txt \
	    && $(OPENROAD_PYTHON) flow/place_picture.py --dump $(RESULTS)/7_detail_place.odb $(OBJECTS)/place.json \
	    && $(PYTHON_EXE) flow/place_picture.py --render $(OBJECTS)/place.json $(REPORTS)/place.png \
	    && $(OPENROAD_PYTHON) flow/place_picture.py --by-unit --dump $(RESULTS)/7_detail_place.odb $(OBJECTS)/place_units.json \
	    && $(PYTHON_EXE) flow/place_picture.py --render $(OBJECTS)/place_units.json $(REPORTS)/place_units.png'

place: detail_place

# The flow through placement, held to the floorplan targets. The check reads the detailed-placed
# database, because repair buffers of global placement are not yet legalized out of the macro halos.
check_flow: detail_place
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(RESULTS)/7_detail_place.odb

# The scan stitching run again under two other hash seeds writes the same database (tests/repeat_scan.sh)
.PHONY: repeat_scan
repeat_scan: scan_chains
	tests/repeat_scan.sh $(BUILD)/repeat_scan

# Stages from the clock tree on time SS, TT and FF together. Sign-off of run r07 missed hold at TT as well as
# at FF, and the flow had never repaired TT.
GATE_ENV = GATE_GROUP_SINKS GATE_GROUP_SPAN GATE_CELL GATE_STAND_IN
ROUTE_ENV = CLOCK_BUFFER CLOCK_DELAY_BUFFER SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS
CORNERED = CORNERS="slow typical fast"

cts_tree: detail_place
	@$(STAGE) --name 8_1_tree --env $(ROUTE_ENV) $(GATE_ENV) SRAM_CLOCK_HOLD \
	  --inputs $(RESULTS)/7_detail_place.odb flow/cts.tcl flow/gate_clones.tcl flow/hang_macros.tcl flow/balance_leaves.tcl \
	    $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/8_1_tree.odb -- \
	  env $(CORNERED) $(OPENROAD) flow/cts.tcl

# Each chain is ordered again so that neighbours share a clock leaf where the placement allows: a hop
# between leaves carries their skew, and in run r07 every scan hop that needed a hold buffer crossed leaves.
scan_reorder: cts_tree
	@$(STAGE) --name 8_2_scan_reorder \
	  --inputs $(RESULTS)/8_1_tree.odb $(REPORTS)/scan_chains.txt flow/scan_reorder.py flow/scan_common.py $(COMMON) \
	  --outputs $(RESULTS)/8_2_scan_reorder.odb $(REPORTS)/scan_chains_reordered.txt $(REPORTS)/8_scan_reorder.txt -- \
	  $(OPENROAD_PYTHON) flow/scan_reorder.py $(RESULTS)/8_1_tree.odb $(RESULTS)/8_2_scan_reorder.odb \
	    --chains-in $(REPORTS)/scan_chains.txt --chains-out $(REPORTS)/scan_chains_reordered.txt --report $(REPORTS)/8_scan_reorder.txt

cts: scan_reorder
	@$(STAGE) --name 8_cts --env $(ROUTE_ENV) \
	  --inputs $(RESULTS)/8_2_scan_reorder.odb flow/cts_repair.tcl $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/8_cts.odb -- \
	  env $(CORNERED) $(OPENROAD) flow/cts_repair.tcl

global_route: cts
	@$(STAGE) --name 9_global_route --env $(ROUTE_ENV) \
	  --inputs $(RESULTS)/8_cts.odb flow/global_route.tcl $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/9_global_route.odb -- \
	  env $(CORNERED) $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) --name 10_detail_route --env $(ROUTE_ENV) ROUTE_ITERATIONS \
	  --inputs $(RESULTS)/9_global_route.odb flow/detail_route.tcl $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/10_detail_route.odb -- \
	  env $(CORNERED) $(OPENROAD) flow/detail_route.tcl

# The last violations are repaired on the routed database, from its own extraction, at SS, TT and FF, in
# func with the scan enable free and with the hold misses of shift listed by a session of their own.
ECO_CORNERS = CORNERS="slow typical fast"
ECO_VIEW_LIST = $(OBJECTS)/10_eco_hold.txt
ECO_ENV = ROUTE_ITERATIONS ECO_SETUP_MARGIN ECO_VIEW_SETUP_MARGIN ECO_UNBUFFER_MARGIN ECO_UNBUFFER_HOLD_ROOM ECO_PORT_BUFFERS ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_SLEW_BUFFER ECO_ROUTE_ROUNDS ECO_CHECK_STRIPS
ECO_ROUTE_FILES = flow/eco_route.sh flow/eco_route.tcl flow/eco_common.tcl flow/eco_drc.tcl flow/eco_markers.py

eco: detail_route
	@$(STAGE) --name 10_eco --env $(ROUTE_ENV) $(ECO_ENV) \
	  --inputs $(RESULTS)/10_detail_route.odb flow/extract.tcl flow/eco_views.sh flow/eco_views.tcl flow/eco.tcl \
	    $(ECO_ROUTE_FILES) constraints/shift.sdc $(FUNC_SDC) $(COMMON) \
	  --outputs $(RESULTS)/10_eco.odb $(REPORTS)/10_eco_markers.txt -- \
	  sh -c 'env EXTRACT_DB=$(RESULTS)/10_detail_route.odb EXTRACT_SPEF=$(OBJECTS)/10_detail_route.spef $(OPENROAD) flow/extract.tcl \
	    && flow/eco_views.sh $(ECO_VIEW_LIST) \
	    && env $(ECO_CORNERS) ECO_VIEW_LIST=$(ECO_VIEW_LIST) $(OPENROAD) flow/eco.tcl \
	    && flow/eco_route.sh $(OBJECTS)/10_eco_route.def $(OBJECTS)/10_eco_route_cells.txt $(RESULTS)/10_eco.odb \
	      $(REPORTS)/10_eco_markers.txt'

# Corner-spacing markers that the ECO's routing leaves get line-end patches, each checked by the router's
# own check against the markers that stood before it.
PATCH_ENV = PATCH_OVERLAPS PATCH_TILE
PATCH_FILES = flow/eco_patch.sh flow/eco_patch.tcl flow/eco_common.tcl

patch: eco
	@$(STAGE) --name 10_patch --env $(PATCH_ENV) \
	  --inputs $(RESULTS)/10_eco.odb $(REPORTS)/10_eco_markers.txt $(PATCH_FILES) $(COMMON) \
	  --outputs $(RESULTS)/10_patch.odb $(REPORTS)/10_patch.txt -- \
	  flow/eco_patch.sh $(RESULTS)/10_eco.odb $(RESULTS)/10_patch.odb $(OBJECTS)/10_patch $(REPORTS)/10_patch.txt \
	    $(REPORTS)/10_eco_markers.txt

# Markers that the patches leave: the nets that each confirmed marker names are routed again in rounds,
# and their new wires patched; a round that routes a clock net is timed before its result is kept
# (eco/kit_reroute.sh, the kit-update ECO's clean-up stage; its variables are in eco/eco.mk). In run r24
# the patches left one end-of-line place on M3 (_008762_ and net12265, four markers), and sign-off failed
# routing on it.
reroute: patch
	@$(STAGE) --name 10_reroute --env $(REROUTE_ENV) \
	  --inputs $(RESULTS)/10_patch.odb eco/kit_reroute.sh eco/kit_reroute.tcl flow/eco_drc.tcl flow/eco_route.tcl \
	    $(PATCH_FILES) $(REROUTE_CLOCK_FILES) $(SS_LIBS) $(FF_LIBS) $(COMMON) \
	  --outputs $(RESULTS)/10_reroute.odb $(REPORTS)/10_reroute.txt -- \
	  eco/kit_reroute.sh $(RESULTS)/10_patch.odb $(RESULTS)/10_reroute.odb $(OBJECTS)/10_reroute $(REPORTS)/10_reroute.txt

final: reroute
	@$(STAGE) --name 11_final --env FILL_CELLS PHYSICAL_CELLS \
	  --inputs $(RESULTS)/10_reroute.odb flow/final.tcl flow/final_report.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) \
	  --outputs $(RESULTS)/11_final.odb $(RESULTS)/11_final.def $(RESULTS)/11_final.v $(RESULTS)/11_final.spef \
	    $(REPORTS)/11_timing_func.txt $(REPORTS)/11_timing_shift.txt -- \
	  sh -c '$(OPENROAD) flow/final.tcl \
	    && env $(CORNERED) MODE=func MODE_SDC=constraints/func.sdc $(OPENROAD) flow/final_report.tcl \
	    && env $(CORNERED) MODE=shift MODE_SDC=constraints/shift.sdc $(OPENROAD) flow/final_report.tcl'

# The GDS is streamed from the final DEF. KLayout finds the LEF files relative to the DEF's folder.
gds: final
	@$(STAGE) --name 12_gds \
	  --inputs $(RESULTS)/11_final.def flow/gds.sh flow/layout_picture.py $(COMMON) \
	  --outputs $(RESULTS)/11_final.gds $(REPORTS)/layout.png -- \
	  sh -c 'flow/gds.sh $(RESULTS)/11_final.def $(RESULTS)/11_final.gds \
	    && klayout -zz -rd gds=$(RESULTS)/11_final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	      -rd png=$(REPORTS)/layout.png -r flow/layout_picture.py'

# IR feed points for sign-off, generated from the power grid and committed
power_sources: pdn
	$(OPENROAD_PYTHON) flow/power_sources.py $(RESULTS)/4_pdn.odb signoff/sce.sources.toml
