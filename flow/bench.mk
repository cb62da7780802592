# RTL bench with the checkers of tb/bound_checks.sv bound in, and the unit testbenches, outside the sign-off

BOUND_DIR ?= build/bound_checks

.PHONY: bound-checks
bound-checks:
	@SIM="$(SIM)" SIM_FAILURE='$(SIM_FAILURE)' THREADS=$(THREADS) tb/run_bound_checks.sh $(BOUND_DIR)

# Unit testbenches of tb/unit; UNIT_BENCHES names some of them, all by default
UNIT_DIR ?= build/unit_benches
UNIT_BENCHES ?=

.PHONY: unit-benches
unit-benches:
	@SIM="$(SIM)" SIM_FAILURE='$(SIM_FAILURE)' THREADS=$(THREADS) tb/run_unit_benches.sh $(UNIT_DIR) $(UNIT_BENCHES)
