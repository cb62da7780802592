# Top flow from RTL through placement, on the tile's abstract and timing views

TOP := mamey_gae
TOP_DIR ?= build/$(TOP)
TOP_RTL ?= rtl/gae_pkg.sv $(filter-out rtl/gae_pkg.sv rtl/tile_%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_MACROS := fakeregfile_64x64 fakeram_256x128
TOP_FLOW := flow/top/settings.tcl flow/top/setup.tcl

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
	env $(2) $(TOP_TILE_ENV) SDC_FILE=$(TOP_SDC) STAGE_OUT=$@ $(PNR) flow/top/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TOP_DIR)/$(1).time
endef

# Synthesis
# The tile stays a black box, placed later from its views.
$(TOP_DIR)/synth/$(TOP).v: $(call top_stamps,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC))
	@echo "$(TOP): synthesis"
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	env DESIGN=$(TOP) SYNTH_DIR=$(@D) SYNTH_MACROS="$(TOP_MACROS)" RTL_FILES="-blackbox gae_tile $(TOP_RTL)" \
	  SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(TOP_DIR)/synth.time

# Layout stages
$(TOP_DIR)/floorplan.odb: $(call top_stamps,$(TOP_DIR)/synth/$(TOP).v flow/top/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS))
	$(call top_stage,floorplan,STAGE_NETLIST=$(TOP_DIR)/synth/$(TOP).v)
$(TOP_DIR)/macros.odb: $(call top_stamps,$(TOP_DIR)/floorplan.odb flow/top/macros.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,macros,STAGE_IN=$(TOP_DIR)/floorplan.odb)
$(TOP_DIR)/pdn.odb: $(call top_stamps,$(TOP_DIR)/macros.odb flow/top/pdn.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,pdn,STAGE_IN=$(TOP_DIR)/macros.odb)
$(TOP_DIR)/scan.odb: $(call top_stamps,$(TOP_DIR)/pdn.odb flow/top/scan.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call top_stage,scan,STAGE_IN=$(TOP_DIR)/pdn.odb)
$(TOP_DIR)/place.odb: $(call top_stamps,$(TOP_DIR)/scan.odb flow/top/place.tcl $(TOP_FLOW) $(TOP_SDC))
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
