# Sign-off figures of a finished run renewed in runs/signoff.csv, for a commit of their own

RECORD_DIR := build/record

# One configuration: $(1) configuration, $(2) folder of its whole run, $(3) files that run must have
# judged as they are now, $(4) further options of the run
# The record run repeats only the checks whose figures the whole run recorded, on the same
# databases, and writes their rows with the sign-off's own --record. It has a folder of its own,
# because a run empties its folder and the whole run's folder is read by the hand-off.
record_name = $(notdir $(2))
define record_run
	@test -s $(2)/report.json || { echo "no finished sign-off run in $(2): run the whole sign-off first"; exit 1; }
	@mkdir -p $(RECORD_DIR)
	@python3 scripts/handoff_manifest.py summary --report $(2)/report.json $(foreach file,$(3),--match $(file)) \
	  --out $(RECORD_DIR)/$(record_name).judged.txt > /dev/null \
	  || { grep -E '^(STALE|signoff summary)' $(RECORD_DIR)/$(record_name).judged.txt; exit 1; }
	@checks=$$(python3 scripts/record_checks.py $(2)/report.json) || { echo "$$checks"; exit 1; }; \
	echo "$(record_name): $$checks of $(2), again with --record"; \
	start=$$(date +%s); \
	$(PIN) $(SIGNOFF) run $(1) $(4) --only $$checks --record -j $(SIGNOFF_CORES) --out $(RECORD_DIR)/$(record_name) \
	  > $(RECORD_DIR)/$(record_name).out 2>&1; status=$$?; \
	echo "$(record_name): record run $$(( $$(date +%s) - start )) s" > $(RECORD_DIR)/$(record_name).time; \
	grep -E '^(PASS|FAIL|ERROR|N/A) |^figures:|^SIGNOFF ' $(RECORD_DIR)/$(record_name).out; cat $(RECORD_DIR)/$(record_name).time; \
	[ $$status -eq 0 ] && tail -1 $(RECORD_DIR)/$(record_name).out | grep -qE '^SIGNOFF PARTIAL( |$$)'
endef

define record_changes
	@git diff --quiet -- runs/signoff.csv && echo "runs/signoff.csv: no figure changed" \
	  || { git diff --stat -- runs/signoff.csv; echo "runs/signoff.csv: renewed, commit it on its own"; }
endef

# Both levels after make signoff, the tile first as in the whole sign-off
.PHONY: signoff-record
signoff-record:
	$(call record_run,signoff/$(TILE).toml,$(SIGNOFF_DIR)/$(TILE),$(TILE_DIR)/final.def $(TILE_DIR)/final.gds)
	$(call record_run,signoff/$(TOP).toml,$(SIGNOFF_DIR)/$(TOP),$(TOP_DIR)/final.def)
	$(record_changes)

# A metal-only ECO's variant after its whole sign-off, under the variant's name
.PHONY: top-eco-record tile-metal-eco-record
top-eco-record:
	@test -n "$(ECO)" || { echo "give the description: make top-eco-record ECO=eco/NAME.tsv"; exit 1; }
	$(call record_run,signoff/$(TOP).eco.toml,$(TOP_ECO_SIGNOFF_DIR),$(TOP_ECO_DIR)/final.def,-D layout=$(TOP_ECO_DIR))
	$(record_changes)
tile-metal-eco-record:
	@test -n "$(ECO)" || { echo "give the description: make tile-metal-eco-record ECO=eco/NAME.tsv"; exit 1; }
	$(call record_run,signoff/$(TILE).eco.toml,$(TILE_ECO_SIGNOFF_DIR),$(TILE_ECO_DIR)/final.def $(TILE_ECO_DIR)/final.gds,-D layout=$(TILE_ECO_DIR))
	$(record_changes)
