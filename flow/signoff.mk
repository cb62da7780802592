# Whole sign-off of both levels with the project's own checks, outside CI

SIGNOFF_DIR := build/signoff
SIGNOFF_STEPS := signoff-build signoff-tile signoff-top top-views top-view-timing \
  pin-check util-check channel-check holdbuf-check slvt-check spare-lists skew-check skew-branches flat-timing \
  scan-enable-timing tile-scan-check top-scan-check tile-xcheck top-xcheck bound-checks layout-check-faults flat-timing-faults scan-enable-timing-faults \
  scan-check-faults tile-plan-check-faults top-views-check-faults pin-compare pin-compare-faults

# Every step runs even after a failure, and the target fails at the end if any did. Under make -n
# the driver lists each step's commands instead.
.PHONY: signoff signoff-build signoff-tile signoff-top
signoff:
	+@SIGNOFF_DRY_RUN=$(findstring n,$(firstword -$(MAKEFLAGS))) scripts/signoff.sh $(SIGNOFF_DIR) $(SIGNOFF_STEPS)

# Both levels from RTL to GDS, with the tile's views and the top's bump feed points
signoff-build: tile-finish tile-views top-finish top-gds top-bumps

# One whole run of one level; only SIGNOFF PASS passes. A run whose misses all stand on the pending
# list (SIGNOFF OPEN) fails the step too, and scripts/signoff.sh counts it as open, not signed off. Its
# figures are held to runs/signoff.csv and renewed there by make signoff-record (flow/record.mk).
define signoff_run
	@mkdir -p $(SIGNOFF_DIR)
	@$(PIN) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(1) \
	  > $(SIGNOFF_DIR)/$(1).out 2>&1; status=$$?; \
	cat $(SIGNOFF_DIR)/$(1).out; \
	[ $$status -eq 0 ] && tail -1 $(SIGNOFF_DIR)/$(1).out | grep -qE '^SIGNOFF PASS( |$$)'
endef

# The top's level check and its power read the tile's finished run (a hardened block's power is its
# own run's), and a run empties its folder when it starts. The tile therefore runs first, and the
# top refuses to start while the tile's report is missing.
signoff-tile:
	$(call signoff_run,$(TILE))
signoff-top:
	@test -s $(SIGNOFF_DIR)/$(TILE)/report.json \
	  || { echo "no finished sign-off run of $(TILE) in $(SIGNOFF_DIR)/$(TILE): run signoff-tile first"; exit 1; }
	$(call signoff_run,$(TOP))
