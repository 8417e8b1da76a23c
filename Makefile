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

# Everything from a clean checkout to GDS, the project's own checks and the whole sign-off run. The
# sign-off runs even when an own check fails, so that every open item shows.
signoff: gds
	-$(MAKE) checks
	signoff run signoff/sce.toml
