# Tile flow from RTL to the routed layout and the views that the top needs, with the gates that CI runs on it

TILE := gae_tile
TILE_DIR ?= build/$(TILE)
TILE_RTL ?= rtl/gae_pkg.sv rtl/clock_gate.sv rtl/clock_repeater.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/gae_tile.sv
TILE_SDC := constraints/$(TILE).func.sdc
TILE_SYNTH_SDC := constraints/$(TILE).synth.sdc
GRADE_SDC := constraints/grade.sdc
TILE_MODES := func shift
TILE_FLOW := flow/tile/settings.tcl flow/tile/setup.tcl $(GRADE_SDC)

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
$(TILE_DIR)/synth/$(TILE).v: $(call tile_stamps,$(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(TILE_SYNTH_SDC) $(GRADE_SDC))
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
$(TILE_DIR)/place.odb: $(call tile_stamps,$(TILE_DIR)/scan.odb flow/tile/place.tcl flow/spares.tcl $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,place,STAGE_IN=$(TILE_DIR)/scan.odb)

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place
tile-synth: $(TILE_DIR)/synth/$(TILE).v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pins: $(TILE_DIR)/pins.odb
tile-pdn: $(TILE_DIR)/pdn.odb
tile-scan: $(TILE_DIR)/scan.odb
tile-place: $(TILE_DIR)/place.odb
	@cat $(TILE_DIR)/place.rpt

# Clock tree, routing, ECO and finish
TILE_REPORT := flow/tile/report.tcl
$(TILE_DIR)/cts.odb: $(call tile_stamps,$(TILE_DIR)/place.odb flow/tile/cts.tcl flow/spares.tcl $(TILE_REPORT) $(TILE_FLOW) $(TILE_SDC) tools/tools.mk)
	$(call tile_stage,cts,STAGE_IN=$(TILE_DIR)/place.odb CTS_ARGS="$(CTS_ARGS)")
$(TILE_DIR)/route.odb: $(call tile_stamps,$(TILE_DIR)/cts.odb flow/tile/route.tcl $(TILE_REPORT) $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,route,STAGE_IN=$(TILE_DIR)/cts.odb)
$(TILE_DIR)/eco.odb: $(call tile_stamps,$(TILE_DIR)/route.odb flow/tile/eco.tcl $(TILE_REPORT) $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,eco,STAGE_IN=$(TILE_DIR)/route.odb STAGE_SPEF=$(TILE_DIR)/route.spef)
$(TILE_DIR)/final.odb: $(call tile_stamps,$(TILE_DIR)/eco.odb flow/tile/finish.tcl $(TILE_REPORT) $(TILE_FLOW) $(TILE_SDC))
	$(call tile_stage,finish,STAGE_IN=$(TILE_DIR)/eco.odb)

# GDS
# The kit's cell layouts are placed into the DEF's wiring as instances.
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TILE_DIR)/final.gds: $(call tile_stamps,$(TILE_DIR)/final.odb flow/tile/merge_gds.py)
	@echo "$(TILE): GDS"
	@$(PIN) klayout -zz -r flow/tile/merge_gds.py -rd tech=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)" -rd def=$(TILE_DIR)/final.def -rd out=$@ \
	  > $(TILE_DIR)/gds.log 2>&1 || { tail -20 $(TILE_DIR)/gds.log; exit 1; }

# Views for the top
# Each corner's timing view comes from a session with that corner alone.
TILE_VIEWS := $(TILE_DIR)/views
$(TILE_VIEWS)/$(TILE)_%.lib: $(call tile_stamps,$(TILE_DIR)/final.odb flow/tile/views.tcl $(TILE_FLOW) $(TILE_SDC))
	@echo "$(TILE): $* view"
	@mkdir -p $(@D)
	@env STAGE_IN=$(TILE_DIR)/final.odb STAGE_SPEF=$(TILE_DIR)/final.spef SDC_FILE=$(TILE_SDC) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  $(PNR) flow/tile/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
$(TILE_VIEWS)/$(TILE).lef: $(TILE_VIEWS)/$(TILE)_ss.lib
	@test -f $@
$(TILE_VIEWS)/check.log: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib flow/tile/check_views.tcl
	@tclsh flow/tile/check_views.tcl $(TILE_VIEWS)/$(TILE).lef $(TILE_DIR)/floorplan.plan \
	  $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib > $@.new; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

.PHONY: tile-cts tile-route tile-eco tile-finish tile-views tile-image
tile-cts: $(TILE_DIR)/cts.odb
	@cat $(TILE_DIR)/cts.rpt
tile-route: $(TILE_DIR)/route.odb
	@cat $(TILE_DIR)/route.rpt
tile-eco: $(TILE_DIR)/eco.odb
	@cat $(TILE_DIR)/eco.rpt
tile-finish: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds
	@cat $(TILE_DIR)/final.rpt
tile-views: $(TILE_VIEWS)/check.log

# Picture of the routed tile
tile-image: $(TILE_DIR)/final.odb
	@mkdir -p runs
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_DIR)/final.def IMAGE_OUT=runs/$(TILE)_layout \
	  $(OPENROAD) flow/tile/image.tcl > $(TILE_DIR)/image.log 2>&1 || { tail -20 $(TILE_DIR)/image.log; exit 1; }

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

# The plan check on a placed tile whose first spare flop has its scan enable moved onto w_scan_en,
# so that it is neither idle nor on the chain; the check must fail
.PHONY: tile-plan-check-faults
tile-plan-check-faults: $(TILE_DIR)/place.odb
	@mkdir -p $(TILE_DIR)/check/faults
	@sed -e '/^    - spare_g00_low /s/ ( spare_g00_sdfhx1_0 SE )//' \
	  -e '/^    - w_scan_en ( PIN w_scan_en )/s/( PIN w_scan_en )/( PIN w_scan_en ) ( spare_g00_sdfhx1_0 SE )/' \
	  $(TILE_DIR)/place.def > $(TILE_DIR)/check/faults/spare_enable.def
	@if cmp -s $(TILE_DIR)/place.def $(TILE_DIR)/check/faults/spare_enable.def; then \
	  echo "plan check, spare flop on the scan enable: fault not planted"; echo "0 passed, 1 failed"; exit 1; \
	fi
	@env PLAN_DEF=$(TILE_DIR)/check/faults/spare_enable.def PLAN_FILE=$(TILE_DIR)/floorplan.plan \
	  $(OPENROAD) flow/tile/check_plan.tcl > $(TILE_DIR)/check/faults/spare_enable.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL chain w_scan_fwd to e_scan_fwd through 2855 of 2856" $(TILE_DIR)/check/faults/spare_enable.log; then \
	  echo "plan check, spare flop on the scan enable: fails as it must ($$(grep -m1 '^FAIL' $(TILE_DIR)/check/faults/spare_enable.log))"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "plan check, spare flop on the scan enable: DID NOT FAIL"; grep -E '^(FAIL|plan check)' $(TILE_DIR)/check/faults/spare_enable.log; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

.PHONY: FORCE
FORCE:
