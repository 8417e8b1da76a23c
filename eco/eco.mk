# Kit-update ECO: the updated kit and the ECO's own checks

ECO_BUILD ?= build/eco
ECO_KIT = $(ECO_BUILD)/kit
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LIB_NAMES = $(notdir $(SS_LIBS) $(TT_LIBS) $(FF_LIBS))
ECO_LIB_SOURCES = $(foreach name,$(ECO_LIB_NAMES),$(wildcard $(LIB_SOURCE)/$(name) $(LIB_SOURCE)/$(name).gz))
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,$(ECO_LIB_NAMES) setRC.tcl rcx_patterns.rules)

.PHONY: kit_update eco_replace eco_repair eco_patch eco_reroute eco_kit eco_gds eco_checks eco_penalty eco_selftest

kit_update:
	@mkdir -p $(ECO_REPORTS)
	@python3 flow/stage.py --build $(ECO_BUILD) --name kit_update \
	  --inputs flow/kit_update.py flow/cell_report.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(ECO_LIB_SOURCES) \
	  --outputs $(ECO_KIT_FILES) $(ECO_REPORTS)/kit_update.txt -- \
	  sh -c 'python3 flow/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_KIT) $(ECO_LIB_NAMES) > $(ECO_REPORTS)/kit_update.txt; \
	    status=$$?; cat $(ECO_REPORTS)/kit_update.txt; exit $$status'
	@cat $(ECO_REPORTS)/kit_update.txt

# The ECO on the frozen database (build/flow/results/11_final.odb), on the updated kit: banned instances
# replaced at their place, then setup, hold and slew repaired at SS, TT and FF on the updated Liberty and
# extraction, then filler, database and GDS. Each step saves its database.
ECO_OBJECTS = $(ECO_BUILD)/objects
ECO_STAGE = python3 flow/stage.py --build $(ECO_BUILD)
ECO_KIT_LIBS = SS_LIBS="$(addprefix $(ECO_KIT)/,$(notdir $(SS_LIBS)))" TT_LIBS="$(addprefix $(ECO_KIT)/,$(notdir $(TT_LIBS)))" \
  FF_LIBS="$(addprefix $(ECO_KIT)/,$(notdir $(FF_LIBS)))"
ECO_KIT_ENV = $(ECO_KIT_LIBS) KIT_RC=$(ECO_KIT)/setRC.tcl EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules REPORTS=$(ECO_REPORTS)
ECO_SHIFT_LIST = $(ECO_OBJECTS)/eco_hold.txt

eco_replace: kit_update gds
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_OBJECTS)
	@$(ECO_STAGE) --name eco_1_replace --env $(ROUTE_ENV) $(ECO_ENV) FILL_CELLS \
	  --inputs $(RESULTS)/11_final.odb eco/kit_replace.tcl $(ECO_ROUTE_FILES) $(ECO_KIT_FILES) $(COMMON) \
	  --outputs $(ECO_RESULTS)/eco_1_replace.odb $(ECO_OBJECTS)/eco_causes_replace.tsv $(ECO_REPORTS)/eco_1_route_markers.txt -- \
	  sh -c 'env $(ECO_KIT_ENV) ECO_IN=$(RESULTS)/11_final.odb ECO_OUT=$(ECO_RESULTS)/eco_1_replace.odb \
	      ECO_CAUSES=$(ECO_OBJECTS)/eco_causes_replace.tsv ECO_ROUTE=$(ECO_OBJECTS)/eco_1_route $(OPENROAD) eco/kit_replace.tcl \
	    && env ECO_ROUTE_ROUNDS=$(ECO_KIT_ROUTE_ROUNDS) flow/eco_route.sh $(ECO_OBJECTS)/eco_1_route.def $(ECO_OBJECTS)/eco_1_route_cells.txt $(ECO_RESULTS)/eco_1_replace.odb \
	      $(ECO_REPORTS)/eco_1_route_markers.txt'

# The repair is the flow's post-route ECO (flow/eco.tcl), on the updated kit and without the flow's setup
# reserve for the update; its views list setup endpoints under ECO_KIT_VIEW_SETUP_MARGIN.
eco_repair: eco_replace
	@$(ECO_STAGE) --name eco_2_repair --env $(ROUTE_ENV) $(ECO_ENV) \
	  --inputs $(ECO_RESULTS)/eco_1_replace.odb $(ECO_OBJECTS)/eco_causes_replace.tsv flow/extract.tcl flow/eco_views.sh flow/eco_views.tcl \
	    flow/eco.tcl $(ECO_ROUTE_FILES) constraints/shift.sdc $(FUNC_SDC) $(ECO_KIT_FILES) $(COMMON) \
	  --outputs $(ECO_RESULTS)/eco_2_repair.odb $(ECO_RESULTS)/eco_causes.tsv $(ECO_REPORTS)/eco_2_route_markers.txt -- \
	  sh -c 'env $(ECO_KIT_ENV) EXTRACT_DB=$(ECO_RESULTS)/eco_1_replace.odb EXTRACT_SPEF=$(ECO_OBJECTS)/eco_1_replace.spef \
	      $(OPENROAD) flow/extract.tcl \
	    && env $(ECO_KIT_ENV) ECO_IN=$(ECO_RESULTS)/eco_1_replace.odb ECO_SPEF=$(ECO_OBJECTS)/eco_1_replace.spef \
	      ECO_VIEW_SETUP_MARGIN=$(ECO_KIT_VIEW_SETUP_MARGIN) flow/eco_views.sh $(ECO_SHIFT_LIST) \
	    && cp $(ECO_OBJECTS)/eco_causes_replace.tsv $(ECO_RESULTS)/eco_causes.tsv \
	    && env $(ECO_KIT_ENV) $(ECO_CORNERS) ECO_VIEW_LIST=$(ECO_SHIFT_LIST) ECO_IN=$(ECO_RESULTS)/eco_1_replace.odb \
	      ECO_SPEF=$(ECO_OBJECTS)/eco_1_replace.spef ECO_OUT=$(ECO_RESULTS)/eco_2_repair.odb ECO_RESERVE=0 \
	      ECO_CAUSES=$(ECO_RESULTS)/eco_causes.tsv ECO_ROUTE=$(ECO_OBJECTS)/eco_2_route ECO_UNBUFFER_MARGIN=$(ECO_KIT_UNBUFFER_MARGIN) \
	      $(OPENROAD) flow/eco.tcl \
	    && env ECO_ROUTE_ROUNDS=$(ECO_KIT_ROUTE_ROUNDS) flow/eco_route.sh $(ECO_OBJECTS)/eco_2_route.def $(ECO_OBJECTS)/eco_2_route_cells.txt $(ECO_RESULTS)/eco_2_repair.odb \
	      $(ECO_REPORTS)/eco_2_route_markers.txt'

# Line-end patches for the corner-spacing markers of both routing steps. Where the repair changed no cell,
# its routing step writes a marker list with no marker (flow/eco_route.sh).
eco_patch: eco_repair
	@$(ECO_STAGE) --name eco_2_patch --env $(PATCH_ENV) \
	  --inputs $(ECO_RESULTS)/eco_2_repair.odb $(ECO_REPORTS)/eco_1_route_markers.txt $(ECO_REPORTS)/eco_2_route_markers.txt \
	    $(PATCH_FILES) $(COMMON) \
	  --outputs $(ECO_RESULTS)/eco_2_patch.odb $(ECO_REPORTS)/eco_2_patch.txt -- \
	  flow/eco_patch.sh $(ECO_RESULTS)/eco_2_repair.odb $(ECO_RESULTS)/eco_2_patch.odb $(ECO_OBJECTS)/eco_2_patch \
	    $(ECO_REPORTS)/eco_2_patch.txt $(ECO_REPORTS)/eco_1_route_markers.txt $(ECO_REPORTS)/eco_2_route_markers.txt

# Routing markers that the patches leave: every signal net near each confirmed marker routed again, in
# rounds, each round's markers given to the patches (eco/kit_reroute.sh). A round that routes a clock net
# again is timed on the updated kit and extraction before its result is kept.
REROUTE_ENV = ECO_KIT_REROUTE_ROUNDS ECO_CHECK_STRIPS REROUTE_BOX REROUTE_HALO ROUTE_ITERATIONS $(PATCH_ENV) \
  SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT ECO_CLOCK_SHIFT_LIMIT
REROUTE_CLOCK_FILES = eco/clock_arrivals.tcl eco/clock_shifts.py flow/extract.tcl $(FUNC_SDC)
export ECO_KIT_REROUTE_ROUNDS REROUTE_BOX REROUTE_HALO ECO_CLOCK_SHIFT_LIMIT
eco_reroute: eco_patch
	@$(ECO_STAGE) --name eco_2_reroute --env $(REROUTE_ENV) \
	  --inputs $(ECO_RESULTS)/eco_2_patch.odb eco/kit_reroute.sh eco/kit_reroute.tcl flow/eco_drc.tcl flow/eco_route.tcl \
	    $(PATCH_FILES) $(REROUTE_CLOCK_FILES) $(ECO_KIT_FILES) $(COMMON) \
	  --outputs $(ECO_RESULTS)/eco_2_reroute.odb $(ECO_REPORTS)/eco_2_reroute.txt -- \
	  env $(ECO_KIT_ENV) eco/kit_reroute.sh $(ECO_RESULTS)/eco_2_patch.odb $(ECO_RESULTS)/eco_2_reroute.odb \
	    $(ECO_OBJECTS)/eco_2_reroute $(ECO_REPORTS)/eco_2_reroute.txt

eco_kit: eco_reroute
	@$(ECO_STAGE) --name eco_3_final --env FILL_CELLS PHYSICAL_CELLS \
	  --inputs $(ECO_RESULTS)/eco_2_reroute.odb eco/kit_final.tcl $(ECO_KIT_FILES) $(COMMON) \
	  --outputs $(ECO_RESULTS)/eco_final.odb $(ECO_RESULTS)/eco_final.def $(ECO_RESULTS)/eco_final.v $(ECO_RESULTS)/eco_final.spef -- \
	  env $(ECO_KIT_ENV) ECO_IN=$(ECO_RESULTS)/eco_2_reroute.odb ECO_FINAL=$(ECO_RESULTS)/eco_final $(OPENROAD) eco/kit_final.tcl

eco_gds: eco_kit
	@$(ECO_STAGE) --name eco_4_gds \
	  --inputs $(ECO_RESULTS)/eco_final.def flow/gds.sh flow/layout_picture.py $(COMMON) \
	  --outputs $(ECO_RESULTS)/eco_final.gds $(ECO_REPORTS)/layout.png -- \
	  sh -c 'env OBJECTS=$(ECO_OBJECTS) flow/gds.sh $(ECO_RESULTS)/eco_final.def $(ECO_RESULTS)/eco_final.gds \
	    && klayout -zz -rd gds=$(ECO_RESULTS)/eco_final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	      -rd png=$(ECO_REPORTS)/layout.png -r flow/layout_picture.py'

# The ECO's database against the frozen one, with the changed-instance report
eco_checks:
	@mkdir -p $(ECO_REPORTS)
	$(OPENROAD_PYTHON) checks/eco_figures.py all --frozen $(RESULTS)/11_final.odb --eco $(ECO_RESULTS)/eco_final.odb \
	  --causes $(ECO_RESULTS)/eco_causes.tsv --report $(ECO_REPORTS)/changed_instances.txt

# Setup slack that the kit update costs each endpoint at SS, measured on the ECO's database after
# replacement and before repair, against the frozen design's estimate (checks/layout_figures.py penalty).
# Each database is timed in a session of its own, at SS alone.
PENALTY_WORK = $(ECO_OBJECTS)/penalty
PENALTY_DETAIL = $(REPORTS)/checks/layout_figures_detail.txt
PENALTY_INPUTS = $(RESULTS)/11_final.odb $(RESULTS)/11_final.spef $(ECO_RESULTS)/eco_1_replace.odb \
  $(ECO_OBJECTS)/eco_1_replace.spef $(ECO_KIT)/setRC.tcl $(PENALTY_DETAIL)
PENALTY_OPENROAD = openroad -no_splash -no_init -threads 4 -exit
# flow/open.tcl sets the thread count from THREADS
PENALTY_ENV = THREADS=4 CORNERS=slow

eco_penalty:
	@for file in $(PENALTY_INPUTS); do test -f $$file || { echo "ERROR: $$file is missing"; exit 1; }; done
	@mkdir -p $(PENALTY_WORK) $(ECO_REPORTS)
	@rm -f $(PENALTY_WORK)/frozen_slacks.tsv $(PENALTY_WORK)/eco_slacks.tsv $(ECO_REPORTS)/penalty_compare.txt
	env $(PENALTY_ENV) SLACK_DB=$(RESULTS)/11_final.odb SLACK_SPEF=$(RESULTS)/11_final.spef \
	  SLACK_OUT=$(PENALTY_WORK)/frozen_slacks.tsv $(PENALTY_OPENROAD) checks/eco_endpoint_slacks.tcl \
	  > $(PENALTY_WORK)/frozen_slacks.log 2>&1 || { tail -20 $(PENALTY_WORK)/frozen_slacks.log; exit 1; }
	env $(PENALTY_ENV) SS_LIBS="$(addprefix $(ECO_KIT)/,$(notdir $(SS_LIBS)))" KIT_RC=$(ECO_KIT)/setRC.tcl \
	  SLACK_DB=$(ECO_RESULTS)/eco_1_replace.odb SLACK_SPEF=$(ECO_OBJECTS)/eco_1_replace.spef \
	  SLACK_OUT=$(PENALTY_WORK)/eco_slacks.tsv $(PENALTY_OPENROAD) checks/eco_endpoint_slacks.tcl \
	  > $(PENALTY_WORK)/eco_slacks.log 2>&1 || { tail -20 $(PENALTY_WORK)/eco_slacks.log; exit 1; }
	python3 checks/penalty_compare.py --frozen $(PENALTY_WORK)/frozen_slacks.tsv --eco $(PENALTY_WORK)/eco_slacks.tsv \
	  --detail $(PENALTY_DETAIL) --logs $(PENALTY_WORK)/frozen_slacks.log $(PENALTY_WORK)/eco_slacks.log \
	  --report $(ECO_REPORTS)/penalty_compare.txt

eco_selftest:
	python3 checks/eco_selftest.py --work $(ECO_BUILD)/selftest
