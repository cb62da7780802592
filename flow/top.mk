# Top flow from RTL through placement, on the tile's abstract and timing views

TOP := mamey_gae
TOP_DIR ?= build/$(TOP)
TOP_RTL ?= rtl/gae_pkg.sv $(filter-out rtl/gae_pkg.sv rtl/tile_%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_MACROS := fakeregfile_64x64 fakeram_256x128
TOP_FLOW := flow/top/settings.tcl flow/top/setup.tcl $(TOP_PNR_SETTINGS) $(GRADE_SDC)

# Tile views
# The top places the tile from its abstract and its timing view at each corner.
TILE_LEF := $(TILE_VIEWS)/$(TILE).lef
TILE_LIB_SLOW := $(TILE_VIEWS)/$(TILE)_ss.lib
TILE_LIB_FAST := $(TILE_VIEWS)/$(TILE)_ff.lib
TOP_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
TOP_TILE_ENV := TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)

# Content stamps
TOP_STAMPS := $(TOP_DIR)/stamps
$(TOP_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
top_stamps = $(patsubst %,$(TOP_STAMPS)/%.sha256,$(1))

# One layout stage: $(1) stage, $(2) its input
define top_stage
	@echo "$(TOP): $(1)"
	@start=$$(date +%s); \
	env $(2) $(TOP_TILE_ENV) SDC_FILE=$(TOP_SDC) TOOL_SETTINGS=$(TOP_PNR_SETTINGS) STAGE_OUT=$@ $(PNR) flow/top/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TOP_DIR)/$(1).time
endef

# Synthesis
# The tile stays a black box, placed later from its views.
$(TOP_DIR)/synth/$(TOP).v: $(call top_stamps,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(GRADE_SDC))
	@echo "$(TOP): synthesis"
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	env DESIGN=$(TOP) SYNTH_DIR=$(@D) SYNTH_MACROS="$(TOP_MACROS)" RTL_FILES="-blackbox gae_tile $(TOP_RTL)" \
	  SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(TOP_DIR)/synth.time

# Layout stages
# Signal pins stay where the previous release's abstract has them
TOP_PIN_REFERENCE := eco/release-1.3.$(TOP).pins.tsv
$(TOP_DIR)/floorplan.odb: $(call top_stamps,$(TOP_DIR)/synth/$(TOP).v flow/top/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS) $(TOP_PIN_REFERENCE))
	$(call top_stage,floorplan,STAGE_NETLIST=$(TOP_DIR)/synth/$(TOP).v PIN_REFERENCE=$(TOP_PIN_REFERENCE))
$(TOP_DIR)/macros.odb: $(call top_stamps,$(TOP_DIR)/floorplan.odb flow/top/macros.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,macros,STAGE_IN=$(TOP_DIR)/floorplan.odb)
$(TOP_DIR)/pdn.odb: $(call top_stamps,$(TOP_DIR)/macros.odb flow/top/pdn.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,pdn,STAGE_IN=$(TOP_DIR)/macros.odb)
$(TOP_DIR)/scan.odb: $(call top_stamps,$(TOP_DIR)/pdn.odb flow/top/scan.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,scan,STAGE_IN=$(TOP_DIR)/pdn.odb)
$(TOP_DIR)/place.odb: $(call top_stamps,$(TOP_DIR)/scan.odb flow/top/place.tcl flow/spares.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,place,STAGE_IN=$(TOP_DIR)/scan.odb)

# Pictures of the placed top, the whole die and the leg
$(TOP_DIR)/place.png: $(call top_stamps,$(TOP_DIR)/place.odb flow/top/image.tcl)
	@echo "$(TOP): picture"
	@env QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_OUT=$(TOP_DIR)/place \
	  IMAGE_NETS=false IMAGE_RESOLUTION=0.3 $(OPENROAD) flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/image.log; exit 1; }
	@test -s $@ && test -s $(TOP_DIR)/place_leg.png

.PHONY: top-synth top-floorplan top-macros top-pdn top-scan top-place top-image
top-synth: $(TOP_DIR)/synth/$(TOP).v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-macros: $(TOP_DIR)/macros.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/place.odb
	@cat $(TOP_DIR)/place.rpt
top-image: $(TOP_DIR)/place.png

# Clock tree, routing and finish
TOP_REPORT := flow/top/report.tcl
$(TOP_DIR)/cts.odb: $(call top_stamps,$(TOP_DIR)/place.odb flow/top/cts.tcl flow/spares.tcl $(TOP_REPORT) $(TOP_FLOW) $(TOP_SDC) tools/tools.mk)
	$(call top_stage,cts,STAGE_IN=$(TOP_DIR)/place.odb CTS_ARGS="$(CTS_ARGS)")
$(TOP_DIR)/route.odb: $(call top_stamps,$(TOP_DIR)/cts.odb flow/top/route.tcl $(TOP_REPORT) $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,route,STAGE_IN=$(TOP_DIR)/cts.odb)
$(TOP_DIR)/final.odb: $(call top_stamps,$(TOP_DIR)/route.odb flow/top/finish.tcl $(TOP_REPORT) $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,finish,STAGE_IN=$(TOP_DIR)/route.odb)

# GDS
# The kit's cell layouts and the tile's own GDS are placed into the DEF's wiring as instances. The
# memories have no layout in the kit and stay empty cells.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(TOP_PLATFORM)/lef/$(macro).lef) $(TILE_LEF)
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BLOCK_GDS := $(TILE_DIR)/final.gds
TOP_EMPTY_CELLS := fake.*
$(TOP_DIR)/final.gds: $(call top_stamps,$(TOP_DIR)/final.odb $(TOP_BLOCK_GDS) flow/top/merge_gds.py)
	@echo "$(TOP): GDS"
	@$(PIN) klayout -zz -r flow/top/merge_gds.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELL_GDS)" -rd blocks="$(TOP_BLOCK_GDS)" \
	  -rd allow_empty='$(TOP_EMPTY_CELLS)' -rd def=$(TOP_DIR)/final.def -rd out=$@ \
	  > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# Picture of the routed top for the run records, about 1,000 pixels wide
$(TOP_DIR)/final.png: $(call top_stamps,$(TOP_DIR)/final.odb flow/top/image.tcl)
	@echo "$(TOP): picture"
	@env QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_OUT=$(TOP_DIR)/final \
	  IMAGE_NETS=true IMAGE_SUPPLY=false IMAGE_RESOLUTION=0.72 $(OPENROAD) flow/top/image.tcl > $(TOP_DIR)/final_image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final_image.log; exit 1; }
	@test -s $@ && test -s $(TOP_DIR)/final_leg.png

# Typical view of the tile
# Sign-off's power and drop analysis read each block at the typical corner, for which the tile's
# own flow writes no view. The tile's view script writes it here, from the tile's routed database.
TOP_TILE_VIEW_TYPICAL := $(TOP_DIR)/tile_views/$(TILE)_tt.lib
$(TOP_TILE_VIEW_TYPICAL): $(call top_stamps,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/tile/views.tcl)
	@echo "$(TOP): tile's typical view"
	@mkdir -p $(@D)
	@env STAGE_IN=$(TILE_DIR)/final.odb STAGE_SPEF=$(TILE_DIR)/final.spef SDC_FILE=$(TILE_SDC) VIEW_CORNER=tt VIEW_DIR=$(@D) \
	  $(PNR) flow/tile/views.tcl > $(@D)/tt.log 2>&1 || { tail -20 $(@D)/tt.log; exit 1; }

# Bump feed points for the drop analysis
# They are written into a copy of the sign-off configuration under build/, which the committed one
# must equal. make top-bumps-commit copies it over, for a commit of its own.
TOP_BUMPS_CONFIG := $(TOP_DIR)/bumps/$(TOP).toml
$(TOP_DIR)/bumps.done: $(call top_stamps,$(TOP_DIR)/final.odb scripts/bump_sources.py signoff/$(TOP).toml)
	@mkdir -p $(dir $(TOP_BUMPS_CONFIG))
	@python3 scripts/bump_sources.py --def $(TOP_DIR)/final.def --config signoff/$(TOP).toml --out $(TOP_BUMPS_CONFIG) \
	  > $@.new 2>&1; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

.PHONY: top-bumps-commit
top-bumps-commit:
	@test -s $(TOP_BUMPS_CONFIG) || { echo "no feed points in $(TOP_BUMPS_CONFIG): run make top-bumps first"; exit 1; }
	@cp $(TOP_BUMPS_CONFIG) signoff/$(TOP).toml
	@git diff --stat -- signoff/$(TOP).toml

.PHONY: top-cts top-route top-finish top-gds top-final-image top-bumps
top-cts: $(TOP_DIR)/cts.odb
	@cat $(TOP_DIR)/cts.rpt
top-route: $(TOP_DIR)/route.odb
	@cat $(TOP_DIR)/route.rpt
top-finish: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_TILE_VIEW_TYPICAL)
	@cat $(TOP_DIR)/final.rpt
top-gds: $(TOP_DIR)/final.gds
top-final-image: $(TOP_DIR)/final.png
top-bumps: $(TOP_DIR)/bumps.done

# Repair buffers of the placed top by the net and unit that they serve
$(TOP_DIR)/place_buffers.rpt: $(call top_stamps,$(TOP_DIR)/place.odb scripts/buffer_origin.tcl)
	@env BUFFER_DB=$(TOP_DIR)/place.odb BUFFER_REPORT=$@ $(PNR) scripts/buffer_origin.tcl > $(TOP_DIR)/buffers.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/buffers.log; exit 1; }

.PHONY: top-buffers
top-buffers: $(TOP_DIR)/place_buffers.rpt
	@head -30 $<
