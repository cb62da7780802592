# Metal-only ECO on the top's final database, from a committed description
# make top-eco ECO=eco/NAME.tsv writes build/mamey_gae/eco/NAME/final.* beside the base, which it
# copies there first as base.*. The base is taken as it stands: the ECO never rebuilds it.

ECO ?=
ECO_NAME = $(basename $(notdir $(ECO)))
TOP_ECO_DIR = $(TOP_DIR)/eco/$(ECO_NAME)

# The ECO's wires stay below M7, which it leaves as the base has it, with the supply layers above.
TOP_ECO_TOP_LAYER := M6

# Content stamp of the base, without a rule back to the flow that made it
$(TOP_ECO_DIR)/base.sha256: FORCE
	@test -n "$(ECO)" || { echo "give the description: make top-eco ECO=eco/NAME.tsv"; exit 1; }
	@test -s $(TOP_DIR)/final.odb || { echo "no base: $(TOP_DIR)/final.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(TOP_DIR)/final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/base.sha256 $(call top_stamps,$(ECO) flow/eco_metal.tcl flow/spares.tcl $(TOP_REPORT) $(TOP_FLOW) $(TOP_SDC))
	@echo "$(TOP): metal-only ECO $(ECO_NAME)"
	@for file in def v gds spef rpt; do cp $(TOP_DIR)/final.$$file $(@D)/base.$$file; done
	@start=$$(date +%s); \
	env STAGE_IN=$(TOP_DIR)/final.odb ECO_BASE_SPEF=$(TOP_DIR)/final.spef ECO_FILE=$(ECO) ECO_SETUP=flow/top/setup.tcl ECO_REPORT=$(TOP_REPORT) \
	  ECO_TOP_LAYER=$(TOP_ECO_TOP_LAYER) $(TOP_TILE_ENV) SDC_FILE=$(TOP_SDC) TOOL_SETTINGS=$(TOP_PNR_SETTINGS) STAGE_OUT=$@ \
	  $(PNR) flow/eco_metal.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(@D)/eco.time
	@grep '^eco: ' $(@D)/eco.log

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.odb flow/top/merge_gds.py
	@echo "$(TOP): GDS of ECO $(ECO_NAME)"
	@test -s $(TOP_BLOCK_GDS) || { echo "no tile GDS: $(TOP_BLOCK_GDS) is missing"; exit 1; }
	@$(PIN) klayout -zz -r flow/top/merge_gds.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELL_GDS)" -rd blocks="$(TOP_BLOCK_GDS)" \
	  -rd allow_empty='$(TOP_EMPTY_CELLS)' -rd def=$(TOP_ECO_DIR)/final.def -rd out=$@ \
	  > $(TOP_ECO_DIR)/gds.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/gds.log; exit 1; }

# Mask layers whose shapes differ from the base; only metal and vias up to the ECO's top layer may
$(TOP_ECO_DIR)/gds_diff.rpt: $(TOP_ECO_DIR)/final.gds scripts/gds_layer_diff.py
	@$(PIN) klayout -zz -r scripts/gds_layer_diff.py -rd base=$(TOP_ECO_DIR)/base.gds -rd changed=$(TOP_ECO_DIR)/final.gds \
	  -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd allowed="M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6" > $@.new 2>&1; status=$$?; \
	cat $@.new; mv $@.new $@; exit $$status

.PHONY: top-eco top-eco-gds top-eco-diff
top-eco: $(TOP_ECO_DIR)/final.odb
	@cat $(TOP_ECO_DIR)/final.rpt
top-eco-gds: $(TOP_ECO_DIR)/final.gds
top-eco-diff: $(TOP_ECO_DIR)/gds_diff.rpt

# Whole sign-off of the ECO's layout against its base, in a folder of its own, its figures held to
# the variant's rows in runs/signoff.csv (make top-eco-record)
TOP_ECO_SIGNOFF_DIR = $(SIGNOFF_DIR)/$(TOP).eco.$(ECO_NAME)
.PHONY: top-eco-signoff
top-eco-signoff:
	@test -s $(TOP_ECO_DIR)/final.gds || { echo "no ECO layout in $(TOP_ECO_DIR): run make top-eco-gds ECO=$(ECO) first"; exit 1; }
	@test -s $(SIGNOFF_DIR)/$(TILE)/report.json \
	  || { echo "no finished sign-off run of $(TILE) in $(SIGNOFF_DIR)/$(TILE): run signoff-tile first"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	@$(PIN) $(SIGNOFF) run signoff/$(TOP).eco.toml -D layout=$(TOP_ECO_DIR) -j $(SIGNOFF_CORES) --out $(TOP_ECO_SIGNOFF_DIR) \
	  > $(TOP_ECO_SIGNOFF_DIR).out 2>&1; status=$$?; \
	cat $(TOP_ECO_SIGNOFF_DIR).out; \
	[ $$status -eq 0 ] && tail -1 $(TOP_ECO_SIGNOFF_DIR).out | grep -qE '^SIGNOFF PASS( |$$)'

# The layer comparison on faults, each of which it must fail: the allowed layers narrowed to M2,
# V2 and M3, and a kit cell with a shape taken out
TOP_ECO_FAULT_DIR = $(TOP_DIR)/eco/faults
define eco_diff_fault
$(PIN) klayout -zz -r scripts/gds_layer_diff.py -rd base=$(TOP_ECO_DIR)/base.gds -rd changed=$(2) \
  -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd allowed="$(3)" > $(TOP_ECO_FAULT_DIR)/$(1).log 2>&1; \
if [ $$? -ne 0 ] && grep -q "^gds layer comparison: FAIL" $(TOP_ECO_FAULT_DIR)/$(1).log; then \
  echo "gds layer comparison, $(1): fails as it must ($$(grep -m1 -E '^(differing|cells other)' $(TOP_ECO_FAULT_DIR)/$(1).log | cut -c1-100))"; \
  passed=$$((passed + 1)); \
else \
  echo "gds layer comparison, $(1): DID NOT FAIL"; failed=$$((failed + 1)); \
fi;
endef

.PHONY: top-eco-diff-faults
top-eco-diff-faults: $(TOP_ECO_DIR)/final.gds
	@mkdir -p $(TOP_ECO_FAULT_DIR); passed=0; failed=0; \
	$(call eco_diff_fault,narrow_layers,$(TOP_ECO_DIR)/final.gds,M2 V2 M3) \
	$(PIN) klayout -zz -r scripts/gds_drop_shape.py -rd in=$(TOP_ECO_DIR)/final.gds -rd cell=INVx1_ASAP7_75t_L \
	  -rd out=$(TOP_ECO_FAULT_DIR)/kit_cell.gds > $(TOP_ECO_FAULT_DIR)/kit_cell.drop.log 2>&1; \
	$(call eco_diff_fault,kit_cell,$(TOP_ECO_FAULT_DIR)/kit_cell.gds,M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Metal-only ECO on the tile's final database
# The tile routes signals up to M6, where its supply straps also run, so its ECO wires stay on M5
# and below and M6 with V5 keeps every shape. A tile ECO changes all eight instances, so the top's
# GDS must be merged again with the tile's new GDS.
TILE_ECO_DIR = $(TILE_DIR)/eco/$(ECO_NAME)
TILE_ECO_TOP_LAYER := M5

$(TILE_ECO_DIR)/base.sha256: FORCE
	@test -n "$(ECO)" || { echo "give the description: make tile-metal-eco ECO=eco/NAME.tsv"; exit 1; }
	@test -s $(TILE_DIR)/final.odb || { echo "no base: $(TILE_DIR)/final.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(TILE_DIR)/final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_ECO_DIR)/final.odb: $(TILE_ECO_DIR)/base.sha256 $(call tile_stamps,$(ECO) flow/eco_metal.tcl flow/spares.tcl $(TILE_REPORT) $(TILE_FLOW) $(TILE_SDC))
	@echo "$(TILE): metal-only ECO $(ECO_NAME)"
	@for file in def v gds spef rpt; do cp $(TILE_DIR)/final.$$file $(@D)/base.$$file; done
	@start=$$(date +%s); \
	env STAGE_IN=$(TILE_DIR)/final.odb ECO_BASE_SPEF=$(TILE_DIR)/final.spef ECO_FILE=$(ECO) ECO_SETUP=flow/tile/setup.tcl ECO_REPORT=$(TILE_REPORT) \
	  ECO_TOP_LAYER=$(TILE_ECO_TOP_LAYER) SDC_FILE=$(TILE_SDC) STAGE_OUT=$@ \
	  $(PNR) flow/eco_metal.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(@D)/eco.time
	@grep '^eco: ' $(@D)/eco.log

$(TILE_ECO_DIR)/final.gds: $(TILE_ECO_DIR)/final.odb flow/tile/merge_gds.py
	@echo "$(TILE): GDS of ECO $(ECO_NAME)"
	@$(PIN) klayout -zz -r flow/tile/merge_gds.py -rd tech=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd def=$(TILE_ECO_DIR)/final.def -rd out=$@ \
	  > $(TILE_ECO_DIR)/gds.log 2>&1 || { tail -20 $(TILE_ECO_DIR)/gds.log; exit 1; }

$(TILE_ECO_DIR)/gds_diff.rpt: $(TILE_ECO_DIR)/final.gds scripts/gds_layer_diff.py
	@$(PIN) klayout -zz -r scripts/gds_layer_diff.py -rd base=$(TILE_ECO_DIR)/base.gds -rd changed=$(TILE_ECO_DIR)/final.gds \
	  -rd tech=$(TILE_PLATFORM)/KLayout/asap7.lyt -rd allowed="M1 V1 M2 V2 M3 V3 M4 V4 M5" > $@.new 2>&1; status=$$?; \
	cat $@.new; mv $@.new $@; exit $$status

.PHONY: tile-metal-eco tile-metal-eco-gds tile-metal-eco-diff tile-metal-eco-signoff
tile-metal-eco: $(TILE_ECO_DIR)/final.odb
	@cat $(TILE_ECO_DIR)/final.rpt
tile-metal-eco-gds: $(TILE_ECO_DIR)/final.gds
tile-metal-eco-diff: $(TILE_ECO_DIR)/gds_diff.rpt

TILE_ECO_SIGNOFF_DIR = $(SIGNOFF_DIR)/$(TILE).eco.$(ECO_NAME)
tile-metal-eco-signoff:
	@test -s $(TILE_ECO_DIR)/final.gds || { echo "no ECO layout in $(TILE_ECO_DIR): run make tile-metal-eco-gds ECO=$(ECO) first"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	@$(PIN) $(SIGNOFF) run signoff/$(TILE).eco.toml -D layout=$(TILE_ECO_DIR) -j $(SIGNOFF_CORES) --out $(TILE_ECO_SIGNOFF_DIR) \
	  > $(TILE_ECO_SIGNOFF_DIR).out 2>&1; status=$$?; \
	cat $(TILE_ECO_SIGNOFF_DIR).out; \
	[ $$status -eq 0 ] && tail -1 $(TILE_ECO_SIGNOFF_DIR).out | grep -qE '^SIGNOFF PASS( |$$)'

# The tile's layer comparison on a narrowed list, which it must fail
.PHONY: tile-metal-eco-diff-faults
tile-metal-eco-diff-faults: $(TILE_ECO_DIR)/final.gds
	@mkdir -p $(TILE_DIR)/eco/faults; \
	$(PIN) klayout -zz -r scripts/gds_layer_diff.py -rd base=$(TILE_ECO_DIR)/base.gds -rd changed=$(TILE_ECO_DIR)/final.gds \
	  -rd tech=$(TILE_PLATFORM)/KLayout/asap7.lyt -rd allowed="M2 V2 M3" > $(TILE_DIR)/eco/faults/narrow_layers.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^gds layer comparison: FAIL" $(TILE_DIR)/eco/faults/narrow_layers.log; then \
	  echo "gds layer comparison, narrow_layers: fails as it must ($$(grep -m1 '^differing' $(TILE_DIR)/eco/faults/narrow_layers.log | cut -c1-100))"; \
	else echo "gds layer comparison, narrow_layers: DID NOT FAIL"; exit 1; fi
