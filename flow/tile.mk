# Tile flow from RTL through placement, with the gates that CI runs on it

TILE := gae_tile
TILE_DIR ?= build/$(TILE)
TILE_RTL ?= rtl/gae_pkg.sv rtl/clock_gate.sv rtl/clock_repeater.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/gae_tile.sv
TILE_SDC := constraints/$(TILE).func.sdc
TILE_SYNTH_SDC := constraints/$(TILE).synth.sdc
TILE_MODES := func shift
TILE_FLOW := flow/tile/settings.tcl flow/tile/setup.tcl

# Content stamps
# A stamp is rewritten only when its file's content changes, so a stage reruns on new content and
# not on a new date.
TILE_STAMPS := $(TILE_DIR)/stamps
$(TILE_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
tile_stamps = $(patsubst %,$(TILE_STAMPS)/%.sha256,$(1))

# One layout stage: $(1) stage, $(2) its input
define tile_stage
	@echo "$(TILE): $(1)"
	@start=$$(date +%s); \
	env $(2) SDC_FILE=$(TILE_SDC) STAGE_OUT=$@ $(PNR) flow/tile/$(1).tcl > $(TILE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TILE_DIR)/$(1).time
endef

# Synthesis
$(TILE_DIR)/synth/$(TILE).v: $(call tile_stamps,$(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(TILE_SYNTH_SDC))
	@echo "$(TILE): synthesis"
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	env DESIGN=$(TILE) SYNTH_DIR=$(@D) SYNTH_MACROS= RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SYNTH_SDC) THREADS=$(THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(TILE_DIR)/synth.time

# Layout stages
$(TILE_DIR)/floorplan.odb: $(call tile_stamps,$(TILE_DIR)/synth/$(TILE).v flow/tile/floorplan.tcl $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,floorplan,STAGE_NETLIST=$(TILE_DIR)/synth/$(TILE).v)
$(TILE_DIR)/pins.odb: $(call tile_stamps,$(TILE_DIR)/floorplan.odb flow/tile/pins.tcl $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,pins,STAGE_IN=$(TILE_DIR)/floorplan.odb)
$(TILE_DIR)/pdn.odb: $(call tile_stamps,$(TILE_DIR)/pins.odb flow/tile/pdn.tcl $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,pdn,STAGE_IN=$(TILE_DIR)/pins.odb)
$(TILE_DIR)/scan.odb: $(call tile_stamps,$(TILE_DIR)/pdn.odb flow/tile/scan.tcl $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,scan,STAGE_IN=$(TILE_DIR)/pdn.odb)
$(TILE_DIR)/place.odb: $(call tile_stamps,$(TILE_DIR)/scan.odb flow/tile/place.tcl $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,place,STAGE_IN=$(TILE_DIR)/scan.odb)

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place
tile-synth: $(TILE_DIR)/synth/$(TILE).v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pins: $(TILE_DIR)/pins.odb
tile-pdn: $(TILE_DIR)/pdn.odb
tile-scan: $(TILE_DIR)/scan.odb
tile-place: $(TILE_DIR)/place.odb
	@cat $(TILE_DIR)/place.rpt

# Gates on the placed tile
.PHONY: tile-place-check tile-plan-check tile-equiv tile-ci
tile-place-check: $(TILE_DIR)/place.odb
	@mkdir -p $(TILE_DIR)/check
	@for mode in $(TILE_MODES); do \
	  env STAGE_IN=$(TILE_DIR)/place.odb SDC_FILE=constraints/$(TILE).$$mode.sdc CHECK_DIR=$(TILE_DIR)/check \
	    $(PNR) flow/tile/check_place.tcl > $(TILE_DIR)/check/place.$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|placement gate)' $(TILE_DIR)/check/place.$$mode.log || tail -5 $(TILE_DIR)/check/place.$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

tile-plan-check: $(TILE_DIR)/place.odb
	@mkdir -p $(TILE_DIR)/check
	@env PLAN_DEF=$(TILE_DIR)/place.def PLAN_FILE=$(TILE_DIR)/floorplan.plan \
	  $(OPENROAD) flow/tile/check_plan.tcl > $(TILE_DIR)/check/plan.log 2>&1; status=$$?; \
	grep -E '^(FAIL|ok|plan check)' $(TILE_DIR)/check/plan.log || tail -5 $(TILE_DIR)/check/plan.log; \
	exit $$status

tile-equiv: $(TILE_DIR)/place.odb
	@echo "$(TILE): equivalence of place.v with the RTL"
	@THREADS=$(THREADS) $(EQUIV) $(TILE) $(TILE_DIR)/place.v $(TILE_DIR)/synth/stages $(TILE_DIR)/equiv \
	  core_clk w_scan_en e_scan_fwd $(TILE_RTL)

tile-ci: tile-place-check tile-plan-check tile-equiv

.PHONY: FORCE
FORCE:
