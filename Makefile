# Build of sce

.DEFAULT_GOAL := place

include flow/flow.mk

# The test command: model, bench, mutants, coverage, gather latency, the flow through global
# placement with its checks, and the early sign-off of the placed database
.PHONY: ci
ci:
	tests/ci.sh
