# Build of sce

.DEFAULT_GOAL := place

include flow/flow.mk
include eco/eco.mk
include handoff/handoff.mk

# The test command: model, bench, mutants, coverage, gather latency, the flow through global
# placement with its checks, and the early sign-off of the placed database
.PHONY: ci
ci:
	tests/ci.sh

# The project's own checks of the final layout, each with its figures in build/flow/reports/checks
CHECKS_OUT = $(REPORTS)/checks
export CHECKS_BUILD = build/checks

.PHONY: checks signoff
checks: gds
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	checks/scan_shift.sh $(RESULTS)/11_final.v $(REPORTS)/scan_chains_reordered.txt > $(CHECKS_OUT)/scan_shift.txt 2>&1 || status=1; \
	checks/reset_xprop.sh $(RESULTS)/11_final.v > $(CHECKS_OUT)/reset_xprop.txt 2>&1 || status=1; \
	$(OPENROAD_PYTHON) checks/layout_figures.py all --odb $(RESULTS)/11_final.odb --spef $(RESULTS)/11_final.spef \
	  --clock-tree --report $(CHECKS_OUT)/layout_figures_detail.txt > $(CHECKS_OUT)/layout_figures.txt 2>&1 || status=1; \
	tb/run_gather_latency.sh > $(CHECKS_OUT)/gather_latency.txt 2>&1 || status=1; \
	grep -h '^FIGURE\|^PASS\|^FAIL' $(CHECKS_OUT)/*.txt; \
	exit $$status

# The own checks of the kit-update ECO's database: its comparison with the frozen one (eco_checks) and
# every check that the frozen design runs, on the updated kit's Liberty.
ECO_CHECKS_OUT = $(ECO_REPORTS)/checks
.PHONY: eco_own_checks
eco_own_checks: eco_gds
	@mkdir -p $(ECO_CHECKS_OUT)
	@status=0; \
	$(MAKE) -s eco_checks > $(ECO_CHECKS_OUT)/eco_figures.txt 2>&1 || status=1; \
	env CHECKS_BUILD=build/checks_eco checks/scan_shift.sh $(ECO_RESULTS)/eco_final.v $(REPORTS)/scan_chains_reordered.txt > $(ECO_CHECKS_OUT)/scan_shift.txt 2>&1 || status=1; \
	env CHECKS_BUILD=build/checks_eco checks/reset_xprop.sh $(ECO_RESULTS)/eco_final.v > $(ECO_CHECKS_OUT)/reset_xprop.txt 2>&1 || status=1; \
	$(OPENROAD_PYTHON) checks/layout_figures.py slvt floorplan banned --odb $(ECO_RESULTS)/eco_final.odb \
	  --libs $(addprefix $(ECO_KIT)/,$(notdir $(SS_LIBS))) $(MACRO_LIBS) \
	  --report $(ECO_CHECKS_OUT)/layout_figures_detail.txt > $(ECO_CHECKS_OUT)/layout_figures.txt 2>&1 || status=1; \
	tb/run_gather_latency.sh > $(ECO_CHECKS_OUT)/gather_latency.txt 2>&1 || status=1; \
	grep -h '^FIGURE\|^PASS\|^FAIL' $(ECO_CHECKS_OUT)/*.txt; \
	exit $$status

# The SRAM clock pins against the mean register arrival of clk on both routed levels, at SS, TT and FF, each
# corner in a session of its own, from each level's final extraction (the one that the flow writes with its
# GDS; ASAP7's rules hold one process model, so one extraction serves every corner); run it once both levels
# are built. The runs' records take the SRAM arrivals of their before-and-after tables from these reports.
SRAM_CLOCK_OUT = build/sram_clock
# eight feature banks and two weight buffers
SRAM_COUNT = 10
sram_clock_libs_frozen = $($(1)_LIBS) $(MACRO_LIBS)
sram_clock_libs_eco = $(addprefix $(ECO_KIT)/,$(notdir $($(1)_LIBS))) $(MACRO_LIBS)
sram_clock_odb_frozen = $(RESULTS)/11_final.odb
sram_clock_odb_eco = $(ECO_RESULTS)/eco_final.odb
sram_clock_spef_frozen = $(RESULTS)/11_final.spef
sram_clock_spef_eco = $(ECO_RESULTS)/eco_final.spef
define sram_clock_report
	env REPORT_LIBS="$(call sram_clock_libs_$(1),$(2))" REPORT_ODB=$(sram_clock_odb_$(1)) \
	  REPORT_SPEF=$(sram_clock_spef_$(1)) REPORT_SDC=$(FUNC_SDC) \
	  REPORT_CORNER=$(2) REPORT_MACROS=$(SRAM_COUNT) REPORT_OUT=$(SRAM_CLOCK_OUT)/$(1)_$(2).txt \
	  $(OPENROAD) flow/sram_clock_report.tcl > $(SRAM_CLOCK_OUT)/$(1)_$(2).log
	grep -h '^mean\|^range' $(SRAM_CLOCK_OUT)/$(1)_$(2).txt | sed 's/^/$(1) $(2) /'

endef
.PHONY: sram_clock
sram_clock:
	@mkdir -p $(SRAM_CLOCK_OUT)
	$(foreach level,frozen eco,$(foreach corner,SS TT FF,$(call sram_clock_report,$(level),$(corner))))

# Everything from a clean checkout to GDS at both levels (the frozen design and the kit-update ECO on
# its database), the project's own checks and the whole sign-off run of each. The sign-off runs even
# when an own check fails, so that every open item shows. SIGNOFF_FLAGS passes options to both runs:
# --release for the release bars or --record to write the figures to runs/signoff.csv, one at a time,
# since signoff takes the two in runs of their own.
SIGNOFF_FLAGS ?=
signoff: gds eco_gds
	-$(MAKE) checks
	-$(MAKE) eco_own_checks
	signoff run signoff/sce.toml $(SIGNOFF_FLAGS)
	signoff run signoff/sce_eco.toml $(SIGNOFF_FLAGS)
