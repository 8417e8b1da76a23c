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
