# Hand-off views of sce for one routed level, built in build/handoff/$(LEVEL)

LEVEL ?= frozen
HANDOFF_BUILD = build/handoff/$(LEVEL)
HANDOFF_VIEWS = $(HANDOFF_BUILD)/views
HANDOFF_REPORTS = $(HANDOFF_BUILD)/reports
HANDOFF_OBJECTS = $(HANDOFF_BUILD)/objects
HANDOFF_STAGE = python3 flow/stage.py --build $(HANDOFF_BUILD)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
handoff_corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# The outline is fixed at RTL freeze, and the abstract blocks every layer that the block routes on.
HANDOFF_OUTLINE = 164.70 247.05
HANDOFF_OBSTRUCTED = M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLIES = VDD=POWER=M7 VSS=GROUND=M7

# frozen level: the routed database of the flow, on the kit as installed
ifeq ($(LEVEL),frozen)
HANDOFF_ODB = $(RESULTS)/11_final.odb
HANDOFF_GDS = $(RESULTS)/11_final.gds
HANDOFF_NETLIST = $(RESULTS)/11_final.v
HANDOFF_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_tt = $(TT_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS)
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC = $(PLATFORM_DIR)/setRC.tcl
endif

# ECO level, not built yet: the kit-update ECO's database on the updated kit in build/eco/kit, with the
# raised-capacitance extraction rules. The names stand until the ECO's own scripts fix them.
ifeq ($(LEVEL),eco)
ECO_KIT = build/eco/kit
HANDOFF_ODB = build/eco/results/eco_final.odb
HANDOFF_GDS = build/eco/results/eco_final.gds
HANDOFF_NETLIST = build/eco/results/eco_final.v
HANDOFF_LIBS_ss = $(addprefix $(ECO_KIT)/,$(notdir $(SS_LIBS))) $(MACRO_LIBS)
HANDOFF_LIBS_tt = $(addprefix $(ECO_KIT)/,$(notdir $(TT_LIBS))) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(addprefix $(ECO_KIT)/,$(notdir $(FF_LIBS))) $(MACRO_LIBS)
HANDOFF_RULES = $(ECO_KIT)/rcx_patterns.rules
HANDOFF_RC = $(ECO_KIT)/setRC.tcl
endif

ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_ODB),)
$(error LEVEL is frozen or eco, not $(LEVEL))
endif
endif

export HANDOFF_DIR = handoff
export HANDOFF_ODB HANDOFF_NETLIST HANDOFF_RULES HANDOFF_RC
export HANDOFF_SPEF = $(HANDOFF_VIEWS)/sce.spef
HANDOFF_COMMON = flow/stage.py handoff/session.tcl

.PHONY: handoff handoff_gds handoff_netlist handoff_lef handoff_spef handoff_pins handoff_sdc handoff_liberty handoff_check handoff_selftest

handoff: handoff_gds handoff_netlist handoff_lef handoff_spef handoff_pins handoff_sdc handoff_liberty handoff_check

handoff_gds:
	@mkdir -p $(HANDOFF_VIEWS)
	@$(HANDOFF_STAGE) --name gds --inputs $(HANDOFF_GDS) --outputs $(HANDOFF_VIEWS)/sce.gds -- \
	  cp $(HANDOFF_GDS) $(HANDOFF_VIEWS)/sce.gds

# The level's netlist leaves out filler, decap and taps, and check_views.py holds it to that.
handoff_netlist:
	@mkdir -p $(HANDOFF_VIEWS)
	@$(HANDOFF_STAGE) --name netlist --inputs $(HANDOFF_NETLIST) --outputs $(HANDOFF_VIEWS)/sce.v -- \
	  cp $(HANDOFF_NETLIST) $(HANDOFF_VIEWS)/sce.v

handoff_lef:
	@mkdir -p $(HANDOFF_VIEWS)
	@$(HANDOFF_STAGE) --name lef --inputs $(HANDOFF_ODB) handoff/abstract.tcl flow/stage.py \
	  --outputs $(HANDOFF_VIEWS)/sce.lef -- \
	  env HANDOFF_LEF=$(HANDOFF_VIEWS)/sce.lef $(OPENROAD) handoff/abstract.tcl

# ASAP7's rules hold one process model, so one extraction serves SS, TT and FF.
handoff_spef:
	@mkdir -p $(HANDOFF_VIEWS)
	@$(HANDOFF_STAGE) --name spef --inputs $(HANDOFF_ODB) $(HANDOFF_RULES) $(HANDOFF_RC) $(firstword $(HANDOFF_LIBS_tt)) \
	  handoff/spef.tcl flow/stage.py --outputs $(HANDOFF_SPEF) -- \
	  env HANDOFF_LIBS="$(firstword $(HANDOFF_LIBS_tt))" $(OPENROAD) handoff/spef.tcl

handoff_pins:
	@mkdir -p $(HANDOFF_REPORTS)
	@$(HANDOFF_STAGE) --name pins --inputs $(HANDOFF_ODB) handoff/pins.py flow/stage.py \
	  --outputs $(HANDOFF_REPORTS)/pins.txt -- \
	  $(OPENROAD_PYTHON) handoff/pins.py $(HANDOFF_ODB) $(HANDOFF_REPORTS)/pins.txt

# constraints of a mode at a corner, against the mean clock arrival read with the mode's own SDC
define handoff_sdc_stage
handoff_sdc_$(1)_$(2): handoff_spef
	@mkdir -p $(HANDOFF_OBJECTS)
	@$(HANDOFF_STAGE) --name sdc_$(1)_$(2) \
	  --inputs $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_LIBS_$(2)) constraints/$(1).sdc handoff/arrival.tcl handoff/port_slack.tcl \
	    handoff/sdc.py $(HANDOFF_COMMON) \
	  --outputs $(HANDOFF_OBJECTS)/arrival_$(1)_$(2).txt $(HANDOFF_OBJECTS)/unconstrained_$(1)_$(2).txt \
	    $(HANDOFF_OBJECTS)/port_slack_own_$(1)_$(2).txt $(HANDOFF_VIEWS)/sce_$(1)_$(2).sdc -- \
	  sh -c 'env HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" MODE_SDC=constraints/$(1).sdc ARRIVAL_OUT=$(HANDOFF_OBJECTS)/arrival_$(1)_$(2).txt \
	      UNCONSTRAINED_OUT=$(HANDOFF_OBJECTS)/unconstrained_$(1)_$(2).txt PORT_SLACK_OUT=$(HANDOFF_OBJECTS)/port_slack_own_$(1)_$(2).txt \
	      $(OPENROAD) handoff/arrival.tcl \
	    && python3 handoff/sdc.py --source constraints/$(1).sdc --mode $(1) --corner $(2) \
	      --arrival $(HANDOFF_OBJECTS)/arrival_$(1)_$(2).txt --database $(HANDOFF_ODB) --output $(HANDOFF_VIEWS)/sce_$(1)_$(2).sdc'
handoff_sdc: handoff_sdc_$(1)_$(2)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_stage,$(mode),$(corner)))))

# Liberty view of a corner, from the functional constraints without driving cell and derates, in a
# session with that corner alone
define handoff_liberty_stage
handoff_liberty_$(1): handoff_sdc_func_$(1)
	@mkdir -p $(HANDOFF_REPORTS)
	@$(HANDOFF_STAGE) --name liberty_$(1) \
	  --inputs $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_LIBS_$(1)) $(HANDOFF_OBJECTS)/arrival_func_$(1).txt constraints/func.sdc \
	    handoff/sdc.py handoff/timing_view.tcl handoff/liberty.py $(HANDOFF_COMMON) \
	  --outputs $(HANDOFF_VIEWS)/sce_$(1).lib $(HANDOFF_REPORTS)/insertion_$(1).txt -- \
	  sh -c 'python3 handoff/sdc.py --source constraints/func.sdc --mode func --corner $(1) --view \
	      --arrival $(HANDOFF_OBJECTS)/arrival_func_$(1).txt --database $(HANDOFF_ODB) --output $(HANDOFF_OBJECTS)/sce_func_$(1)_view.sdc \
	    && env HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" VIEW_SDC=$(HANDOFF_OBJECTS)/sce_func_$(1)_view.sdc \
	      LIBRARY_NAME=sce_$(1) CORNER_NAME=$(call handoff_corner_name,$(1)) LIBERTY_OUT=$(HANDOFF_OBJECTS)/sce_$(1)_model.lib \
	      INSERTION_OUT=$(HANDOFF_REPORTS)/insertion_$(1).txt $(OPENROAD) handoff/timing_view.tcl \
	    && python3 handoff/liberty.py --model $(HANDOFF_OBJECTS)/sce_$(1)_model.lib --kit $(firstword $(HANDOFF_LIBS_$(1))) \
	      --outline $(HANDOFF_OUTLINE) --output $(HANDOFF_VIEWS)/sce_$(1).lib'
handoff_liberty: handoff_liberty_$(1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_stage,$(corner))))

# The netlist view, its parasitics and each SDC read together, a session for each mode and corner
define handoff_check_stage
handoff_check_$(1)_$(2): handoff_netlist handoff_sdc_$(1)_$(2)
	@$(HANDOFF_STAGE) --name check_$(1)_$(2) \
	  --inputs $(HANDOFF_VIEWS)/sce.v $(HANDOFF_SPEF) $(HANDOFF_VIEWS)/sce_$(1)_$(2).sdc $(HANDOFF_OBJECTS)/unconstrained_$(1)_$(2).txt \
	    $(HANDOFF_OBJECTS)/port_slack_own_$(1)_$(2).txt $(HANDOFF_LIBS_$(2)) handoff/check_timing.tcl handoff/port_slack.tcl \
	    handoff/port_slack.py $(HANDOFF_COMMON) \
	  --outputs $(HANDOFF_REPORTS)/check_$(1)_$(2).txt $(HANDOFF_REPORTS)/port_slack_$(1)_$(2).txt -- \
	  sh -c 'env HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_VIEWS)/sce.v MODE_SDC=$(HANDOFF_VIEWS)/sce_$(1)_$(2).sdc \
	      REFERENCE_UNCONSTRAINED=$(HANDOFF_OBJECTS)/unconstrained_$(1)_$(2).txt \
	      PORT_SLACK_OUT=$(HANDOFF_OBJECTS)/port_slack_handoff_$(1)_$(2).txt \
	      CORNER_NAME=$(call handoff_corner_name,$(2)) CHECK_OUT=$(HANDOFF_REPORTS)/check_$(1)_$(2).txt $(OPENROAD) handoff/check_timing.tcl \
	    && python3 handoff/port_slack.py --own $(HANDOFF_OBJECTS)/port_slack_own_$(1)_$(2).txt \
	      --handoff $(HANDOFF_OBJECTS)/port_slack_handoff_$(1)_$(2).txt > $(HANDOFF_REPORTS)/port_slack_$(1)_$(2).txt; \
	    status=$$$$?; cat $(HANDOFF_REPORTS)/port_slack_$(1)_$(2).txt; exit $$$$status'
handoff_check: handoff_check_$(1)_$(2)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_stage,$(mode),$(corner)))))

handoff_check: handoff_netlist handoff_lef handoff_liberty
	@$(HANDOFF_STAGE) --name check_views \
	  --inputs $(HANDOFF_VIEWS)/sce.v $(HANDOFF_VIEWS)/sce.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/sce_$(corner).lib) \
	    $(HANDOFF_OBJECTS)/sce_func_ss_view.sdc signoff/sce.toml handoff/check_views.py flow/stage.py \
	  --outputs $(HANDOFF_REPORTS)/views.txt -- \
	  sh -c 'python3 handoff/check_views.py --netlist $(HANDOFF_VIEWS)/sce.v --lef $(HANDOFF_VIEWS)/sce.lef \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/sce_$(corner).lib) \
	    --sdc $(HANDOFF_OBJECTS)/sce_func_ss_view.sdc --config signoff/sce.toml --outline $(HANDOFF_OUTLINE) \
	    --obstructed $(HANDOFF_OBSTRUCTED) --supplies $(HANDOFF_SUPPLIES) --physical $(PHYSICAL_CELLS) > $(HANDOFF_REPORTS)/views.txt; \
	    status=$$?; cat $(HANDOFF_REPORTS)/views.txt; exit $$status'

# The checks above, each seen to pass on a small good case and to fail on a broken one
handoff_selftest: kit
	@env HANDOFF_LIBS="$(TT_LIBS) $(MACRO_LIBS)" handoff/selftest.sh
