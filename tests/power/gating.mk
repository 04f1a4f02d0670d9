# clock gates of the lane against their enables, read after tools/tools.mk for SIM_RUN
GATING_BUILD ?= build/gating

.PHONY: check-gating test-gating

# the lane bench's runs with the gate checker bound in, and a run in test mode
check-gating:
	SIMULATOR="$(SIM_RUN)" GATING_BUILD=$(GATING_BUILD) tests/power/gating_check.sh check

# gates spoiled on purpose, each of which the checker must name in a failing run
test-gating:
	SIMULATOR="$(SIM_RUN)" GATING_BUILD=$(GATING_BUILD) tests/power/gating_check.sh mutants
