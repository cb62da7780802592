# RTL bench with the checkers of tb/bound_checks.sv bound in, outside the sign-off

BOUND_DIR ?= build/bound_checks

.PHONY: bound-checks
bound-checks:
	@SIM="$(SIM)" SIM_FAILURE='$(SIM_FAILURE)' THREADS=$(THREADS) tb/run_bound_checks.sh $(BOUND_DIR)
