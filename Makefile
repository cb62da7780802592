# Mamey-GAE build

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

.DELETE_ON_ERROR:

# Tile partition
include flow/tile.mk
include flow/top.mk

# RTL bench with bound checkers
include flow/bench.mk

# Netlist checks
include flow/checks.mk
include flow/layout_checks.mk

# Clock arrival by branch of the top's tree
include flow/skew_branches.mk

# Whole sign-off
include flow/signoff.mk

# The top's own views for the chip, ahead of the hand-off, which lists them
include flow/top_views.mk

# Metal-only ECO
include flow/eco.mk

# Sign-off figures into runs/signoff.csv, after a run
include flow/record.mk

# Pictures for the README and the run records
include flow/pictures.mk

# Hand-off views
include flow/handoff.mk

# Outline and pins of both levels against release 1.3's
include flow/pin_compare.mk

# Continuous integration
# scripts/ci.sh runs these side by side and sets each one's THREADS and SIGNOFF_CORES. The sign-off's
# bench, coverage and mutant checks run apart, so that their bench builds overlap.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_DIR := build/ci

.PHONY: ci ci-bench-top ci-bench-tile ci-coverage-top ci-coverage-tile ci-mutants-top ci-mutants-tile ci-early-tile ci-early-top
ci:
	@scripts/ci.sh

ci-bench-top:
	$(SIGNOFF) run signoff/mamey_gae.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/mamey_gae.bench

ci-bench-tile:
	$(SIGNOFF) run signoff/gae_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/gae_tile.bench

ci-coverage-top:
	$(SIGNOFF) run signoff/mamey_gae.toml --only coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/mamey_gae.coverage

ci-coverage-tile:
	$(SIGNOFF) run signoff/gae_tile.toml --only coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/gae_tile.coverage

ci-mutants-top:
	$(SIGNOFF) run signoff/mamey_gae.toml --only mutants -j $(SIGNOFF_CORES) --out $(CI_DIR)/mamey_gae.mutants

ci-mutants-tile:
	$(SIGNOFF) run signoff/gae_tile.toml --only mutants -j $(SIGNOFF_CORES) --out $(CI_DIR)/gae_tile.mutants

ci-early-tile: $(TILE_DIR)/place.odb
	$(SIGNOFF) run signoff/gae_tile.toml --early $(TILE_DIR)/place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/gae_tile.early

ci-early-top: $(TOP_DIR)/synth/$(TOP).v
	$(SIGNOFF) run signoff/mamey_gae.toml --early $(TOP_DIR)/synth/$(TOP).v -j $(SIGNOFF_CORES) --out $(CI_DIR)/mamey_gae.early
