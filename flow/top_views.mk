# The top's own abstract and timing views for the chip, written from the final top database, with their checks

TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_CHECK_DIR := $(TOP_VIEW_DIR)/check
TOP_VIEW_FLOW := flow/top/views.tcl flow/top/view_settings.tcl
TOP_VIEW_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(GRADE_SDC)

# Views for the hand-off
# SS and FF in both modes, and TT in the functional mode for power. The abstract comes from the
# SS functional session; its twin gives the L as OVERLAP shapes too.
TOP_LEF := $(TOP_VIEW_DIR)/$(TOP).lef
TOP_LEF_OVERLAP := $(TOP_VIEW_DIR)/$(TOP)_overlap.lef
TOP_LIB_SLOW_FUNC := $(TOP_VIEW_DIR)/$(TOP)_ss_func.lib
TOP_LIB_SLOW_SHIFT := $(TOP_VIEW_DIR)/$(TOP)_ss_shift.lib
TOP_LIB_FAST_FUNC := $(TOP_VIEW_DIR)/$(TOP)_ff_func.lib
TOP_LIB_FAST_SHIFT := $(TOP_VIEW_DIR)/$(TOP)_ff_shift.lib
TOP_LIB_TYPICAL := $(TOP_VIEW_DIR)/$(TOP)_tt_func.lib
TOP_VIEW_LIBS := $(TOP_LIB_SLOW_FUNC) $(TOP_LIB_SLOW_SHIFT) $(TOP_LIB_FAST_FUNC) $(TOP_LIB_FAST_SHIFT) $(TOP_LIB_TYPICAL)
TOP_VIEW_FILES := $(TOP_LEF) $(TOP_LEF_OVERLAP) $(TOP_VIEW_LIBS)

# Parasitics of each corner
# Sign-off's own extraction of the final database, which the block was judged on and which the
# hand-off carries. The flow's final.spef reads up to 15 ps apart from it at single ports (more
# hold on some AXI4-Lite outputs), so a view written from it could be optimistic against sign-off.
# The run must have judged the final DEF as it is now.
TOP_VIEW_SIGNOFF ?= build/signoff/$(TOP)
TOP_VIEW_SPEF_ss ?= $(TOP_VIEW_SIGNOFF)/parasitics/SS.spef
TOP_VIEW_SPEF_ff ?= $(TOP_VIEW_SIGNOFF)/parasitics/FF.spef
TOP_VIEW_SPEF_tt ?= $(TOP_VIEW_SIGNOFF)/parasitics/TT.spef
TOP_VIEW_SIGNOFF_MATCH := $(TOP_VIEW_DIR)/signoff.txt
$(TOP_VIEW_SIGNOFF)/report.json:
	@test -s $@ || { echo "$@: no sign-off run of $(TOP) there; the views need its extraction"; exit 1; }
$(TOP_VIEW_SIGNOFF)/parasitics/%.spef:
	@test -s $@ || { echo "$@: no sign-off extraction of $(TOP) there"; exit 1; }
$(TOP_VIEW_SIGNOFF_MATCH): $(TOP_VIEW_SIGNOFF)/report.json $(TOP_DIR)/final.def scripts/handoff_manifest.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_manifest.py summary --report $< --match $(TOP_DIR)/final.def --out $@.new > /dev/null \
	  || { grep -E '^(STALE|signoff summary)' $@.new; exit 1; }
	@mv $@.new $@

# Tiles as their views at the same corner
top_view_corner = $(word 1,$(subst _, ,$(1)))
top_view_mode = $(word 2,$(subst _, ,$(1)))
top_view_tile_lib = $(if $(filter ss,$(1)),$(TILE_LIB_SLOW),$(if $(filter ff,$(1)),$(TILE_LIB_FAST),$(TOP_TILE_VIEW_TYPICAL)))

# One corner and mode a session
$(TOP_VIEW_DIR)/$(TOP)_%.lib: $(call top_stamps,$(TOP_DIR)/final.odb $(TOP_VIEW_SIGNOFF_MATCH) \
  $(sort $(TOP_VIEW_SPEF_ss) $(TOP_VIEW_SPEF_ff) $(TOP_VIEW_SPEF_tt)) \
  $(TOP_VIEW_FLOW) $(TOP_VIEW_SDC) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_TILE_VIEW_TYPICAL))
	@echo "$(TOP): $* view"
	@mkdir -p $(@D)
	@env STAGE_IN=$(TOP_DIR)/final.odb STAGE_SPEF=$(TOP_VIEW_SPEF_$(call top_view_corner,$*)) \
	  SDC_FILE=constraints/$(TOP).$(call top_view_mode,$*).sdc VIEW_CORNER=$(call top_view_corner,$*) \
	  VIEW_MODE=$(call top_view_mode,$*) TILE_VIEW_LIB=$(call top_view_tile_lib,$(call top_view_corner,$*)) VIEW_DIR=$(@D) \
	  $(PNR) flow/top/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
$(TOP_LEF) $(TOP_LEF_OVERLAP): $(TOP_LIB_SLOW_FUNC)
	@test -f $@

# Abstract read back and held to the DEF
# Both readers read the abstract with the kit's technology LEF, and its twin with a run-time copy
# of it in which the OVERLAP layer, commented out in the kit, is defined.
TOP_VIEW_TECH := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_VIEW_TECH_OVERLAP := $(TOP_VIEW_CHECK_DIR)/tech_overlap.lef
TOP_ABSTRACT_READERS := openroad pnr
top_abstract_reader = $(if $(filter pnr,$(1)),$(PNR),$(OPENROAD))

# One read-back and its check: $(1) reader, $(2) abstract, $(3) technology LEF, $(4) listing, $(5) check options
define top_abstract_check
env ABSTRACT_TECH=$(3) ABSTRACT_LEF=$(2) ABSTRACT_LIST=$(4).tsv $(call top_abstract_reader,$(1)) flow/top/check_abstract.tcl \
  > $(4).log 2>&1 || { status=1; tail -5 $(4).log; }; \
echo "$(1), $(notdir $(2)): $$(grep -h '^abstract read back' $(4).log || echo 'no read-back line')"; \
python3 scripts/abstract_check.py --listing $(4).tsv --def $(TOP_DIR)/final.def $(5) || status=1;
endef

$(TOP_VIEW_CHECK_DIR)/abstract.rpt: $(TOP_LEF) $(TOP_LEF_OVERLAP) $(TOP_DIR)/final.def flow/top/check_abstract.tcl \
  scripts/abstract_check.py scripts/outline_report.py
	@mkdir -p $(@D)
	@sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' \
	  $(TOP_VIEW_TECH) > $(TOP_VIEW_TECH_OVERLAP)
	@grep -q '^LAYER OVERLAP' $(TOP_VIEW_TECH_OVERLAP) || { echo "no OVERLAP layer to define in $(TOP_VIEW_TECH)"; exit 1; }
	@status=0; { \
	$(foreach reader,$(TOP_ABSTRACT_READERS),\
	  $(call top_abstract_check,$(reader),$(TOP_LEF),$(TOP_VIEW_TECH),$(@D)/abstract.$(reader),) \
	  $(call top_abstract_check,$(reader),$(TOP_LEF_OVERLAP),$(TOP_VIEW_TECH_OVERLAP),$(@D)/abstract_overlap.$(reader),--overlap)) \
	} > $@.new 2>&1; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# Views held to the abstract
$(TOP_VIEW_CHECK_DIR)/liberty.rpt: $(TOP_VIEW_LIBS) $(TOP_LEF) scripts/liberty_check.py signoff/$(TOP).toml
	@mkdir -p $(@D)
	@python3 scripts/liberty_check.py --level top --lef $(TOP_LEF) --allow signoff/$(TOP).toml \
	  $(foreach lib,$(TOP_VIEW_LIBS),--lib $(lib)) > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

.PHONY: top-views
top-views: $(TOP_VIEW_CHECK_DIR)/abstract.rpt $(TOP_VIEW_CHECK_DIR)/liberty.rpt

# Views against the top's own timing
# Each port is timed from the final database with the tiles as their views, and from the top's
# own view in a shell of its ports, at SS and FF in each mode, one corner and mode a session.
TOP_VIEW_TIMING_DIR := build/top_view_timing
TOP_VIEW_TIMING_RUNS := $(foreach method,top view,$(foreach mode,func shift,$(foreach corner,ss ff,$(method).$(mode).$(corner))))
top_view_timing_word = $(word $(2),$(subst ., ,$(1)))
top_view_lib = $(TOP_VIEW_DIR)/$(TOP)_$(2)_$(1).lib

$(TOP_VIEW_TIMING_DIR)/%.tsv: $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(sort $(TOP_VIEW_SPEF_ss) $(TOP_VIEW_SPEF_ff)) \
  $(TOP_VIEW_LIBS) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_VIEW_SDC) scripts/top_view_timing.tcl
	@mkdir -p $(@D)
	@env TOP_TIMING_METHOD=$(call top_view_timing_word,$*,1) TOP_TIMING_MODE=$(call top_view_timing_word,$*,2) \
	  TOP_TIMING_CORNER=$(call top_view_timing_word,$*,3) TOP_TIMING_OUT=$@.new \
	  TOP_TIMING_SDC=constraints/$(TOP).$(call top_view_timing_word,$*,2).sdc TOP_TIMING_DB=$(TOP_DIR)/final.odb \
	  TOP_TIMING_NETLIST=$(TOP_DIR)/final.v TOP_TIMING_SPEF=$(TOP_VIEW_SPEF_$(call top_view_timing_word,$*,3)) \
	  TOP_TIMING_TILE_LIB=$(call top_view_tile_lib,$(call top_view_timing_word,$*,3)) \
	  TOP_TIMING_VIEW_LIB=$(call top_view_lib,$(call top_view_timing_word,$*,2),$(call top_view_timing_word,$*,3)) \
	  $(TIMER) scripts/top_view_timing.tcl > $(TOP_VIEW_TIMING_DIR)/$*.log 2>&1 || { tail -20 $(TOP_VIEW_TIMING_DIR)/$*.log; exit 1; }
	@grep -h '^top view timing' $(TOP_VIEW_TIMING_DIR)/$*.log
	@mv $@.new $@

.PHONY: top-view-timing
top-view-timing: $(foreach run,$(TOP_VIEW_TIMING_RUNS),$(TOP_VIEW_TIMING_DIR)/$(run).tsv) scripts/top_view_compare.py
	@python3 scripts/top_view_compare.py $(foreach lib,$(TOP_LIB_SLOW_FUNC) $(TOP_LIB_FAST_FUNC),\
	  --note "$(notdir $(lib)): $$(sed -n 's/^ *comment : "\(.*\)";$$/\1/p' $(lib))") \
	  $(foreach run,$(TOP_VIEW_TIMING_RUNS),$(TOP_VIEW_TIMING_DIR)/$(run).tsv) > $(TOP_VIEW_TIMING_DIR)/compare.rpt; \
	status=$$?; cat $(TOP_VIEW_TIMING_DIR)/compare.rpt; exit $$status

# Each check of the views on an input with a fault put in, which it must fail
TOP_VIEW_FAULT_DIR := $(TOP_VIEW_DIR)/faults
top_view_fault_file = $(TOP_VIEW_FAULT_DIR)/$(1)
top_view_liberty = python3 scripts/liberty_check.py --level top --lef $(2) --allow $(3) --lib $(1)
define top_view_fault
if $(2) > $(TOP_VIEW_FAULT_DIR)/$(1).log 2>&1; then \
  echo "$(1): DID NOT FAIL"; failed=$$((failed + 1)); \
else \
  echo "$(1): fails as it must ($$(grep -m1 'FAIL' $(TOP_VIEW_FAULT_DIR)/$(1).log | sed 's/^ *//' | cut -c1-110))"; passed=$$((passed + 1)); \
fi;
endef
# A faulty abstract is read back as the real one is, then checked
top_view_readback = env ABSTRACT_TECH=$(2) ABSTRACT_LEF=$(1) ABSTRACT_LIST=$(1).tsv $(OPENROAD) flow/top/check_abstract.tcl \
  > $(1).read.log 2>&1 && python3 scripts/abstract_check.py --listing $(1).tsv --def $(TOP_DIR)/final.def

TOP_VIEW_TIMING_TABLES := $(foreach run,$(TOP_VIEW_TIMING_RUNS),$(TOP_VIEW_TIMING_DIR)/$(run).tsv)
top_view_compare_fault = python3 scripts/top_view_compare.py $(filter-out $(TOP_VIEW_TIMING_DIR)/view.func.ff.tsv,$(TOP_VIEW_TIMING_TABLES)) $(1)

.PHONY: top-views-check-faults
top-views-check-faults: $(TOP_VIEW_FILES) $(TOP_VIEW_CHECK_DIR)/abstract.rpt $(TOP_VIEW_TIMING_TABLES)
	@rm -rf $(TOP_VIEW_FAULT_DIR) && mkdir -p $(TOP_VIEW_FAULT_DIR); passed=0; failed=0; \
	sed '/pin("m_axi_rdata\[0\]")/{n;s/direction : input/direction : output/}' $(TOP_LIB_SLOW_FUNC) > $(call top_view_fault_file,direction.lib); \
	sed 's/pin("m_axi_rvalid")/pin("m_axi_rvalid_lost")/' $(TOP_LIB_SLOW_FUNC) > $(call top_view_fault_file,missing_pin.lib); \
	sed '0,/timing_type : setup_rising/s//timing_type : removal_rising/' $(TOP_LIB_SLOW_FUNC) > $(call top_view_fault_file,no_setup.lib); \
	sed '0,/timing_type : rising_edge/s//timing_type : falling_edge/' $(TOP_LIB_FAST_FUNC) > $(call top_view_fault_file,no_clock_to_output.lib); \
	sed '/pin("scan_in")/,/timing_type : setup_rising/s/timing_type : setup_rising/timing_type : removal_rising/' \
	  $(TOP_LIB_SLOW_SHIFT) > $(call top_view_fault_file,shift_scan_in.lib); \
	for fault in direction missing_pin no_setup no_clock_to_output shift_scan_in; do \
	  if cmp -s $(TOP_LIB_SLOW_FUNC) $(call top_view_fault_file,$$fault.lib) || cmp -s $(TOP_LIB_FAST_FUNC) $(call top_view_fault_file,$$fault.lib) \
	    || cmp -s $(TOP_LIB_SLOW_SHIFT) $(call top_view_fault_file,$$fault.lib); then \
	    echo "liberty fault $$fault: not planted"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(foreach fault,direction missing_pin no_setup no_clock_to_output shift_scan_in,$(call top_view_fault,liberty_$(fault),\
	  $(call top_view_liberty,$(call top_view_fault_file,$(fault).lib),$(TOP_LEF),signoff/$(TOP).toml))) \
	sed 's/what = "constant_output"/what = "constant_output_dropped"/' signoff/$(TOP).toml > $(call top_view_fault_file,no_allow.toml); \
	cmp -s signoff/$(TOP).toml $(call top_view_fault_file,no_allow.toml) && { echo "allow fault: not planted"; failed=$$((failed + 1)); }; \
	$(call top_view_fault,liberty_no_allow,$(call top_view_liberty,$(TOP_LIB_SLOW_FUNC),$(TOP_LEF),$(call top_view_fault_file,no_allow.toml))) \
	awk '/^  PIN m_axi_rvalid$$/{skip=1} !skip{print} /^  END m_axi_rvalid$$/{skip=0}' $(TOP_LEF) > $(call top_view_fault_file,pin_dropped.lef); \
	sed '/^  PIN m_axi_rready$$/,/^  END m_axi_rready$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' $(TOP_LEF) > $(call top_view_fault_file,direction.lef); \
	sed '/^    LAYER M5 ;$$/a\     RECT  300.000 100.000 310.000 110.000 ;' $(TOP_LEF) > $(call top_view_fault_file,notch_obstruction.lef); \
	sed '/^    LAYER M4 ;$$/a\     RECT  201.100 69.100 201.312 69.170 ;' $(TOP_LEF) > $(call top_view_fault_file,lane_blocked.lef); \
	for fault in pin_dropped direction notch_obstruction lane_blocked; do \
	  if cmp -s $(TOP_LEF) $(call top_view_fault_file,$$fault.lef); then echo "abstract fault $$fault: not planted"; failed=$$((failed + 1)); fi; \
	done; \
	$(foreach fault,pin_dropped direction notch_obstruction lane_blocked,$(call top_view_fault,abstract_$(fault),\
	  $(call top_view_readback,$(call top_view_fault_file,$(fault).lef),$(TOP_VIEW_TECH)))) \
	$(call top_view_fault,liberty_pin_dropped,$(call top_view_liberty,$(TOP_LIB_SLOW_FUNC),$(call top_view_fault_file,pin_dropped.lef),signoff/$(TOP).toml)) \
	$(call top_view_fault,abstract_no_overlap,python3 scripts/abstract_check.py --overlap --listing $(TOP_VIEW_CHECK_DIR)/abstract.openroad.tsv \
	  --def $(TOP_DIR)/final.def) \
	$(call top_view_fault,abstract_overlap_stock_tech,$(call top_view_readback,$(TOP_LEF_OVERLAP),$(TOP_VIEW_TECH)) --overlap) \
	awk -F '\t' -v OFS='\t' '$$4 == "s_axil_wdata[5]" && $$6 == "hold" {$$7 = sprintf("%.2f", $$7 + 50)} 1' \
	  $(TOP_VIEW_TIMING_DIR)/view.func.ff.tsv > $(call top_view_fault_file,optimistic.tsv); \
	grep -v 'm_axi_rdata\[7\]' $(TOP_VIEW_TIMING_DIR)/view.func.ff.tsv > $(call top_view_fault_file,port_lost.tsv); \
	for fault in optimistic port_lost; do \
	  if cmp -s $(TOP_VIEW_TIMING_DIR)/view.func.ff.tsv $(call top_view_fault_file,$$fault.tsv); then \
	    echo "comparison fault $$fault: not planted"; failed=$$((failed + 1)); fi; \
	done; \
	$(foreach fault,optimistic port_lost,$(call top_view_fault,compare_$(fault),$(call top_view_compare_fault,$(call top_view_fault_file,$(fault).tsv)))) \
	sed 's|"$(TOP_DIR)/final.def": "[0-9a-f]*"|"$(TOP_DIR)/final.def": "$(shell printf '%064d' 0)"|' $(TOP_VIEW_SIGNOFF)/report.json \
	  > $(call top_view_fault_file,stale_report.json); \
	cmp -s $(TOP_VIEW_SIGNOFF)/report.json $(call top_view_fault_file,stale_report.json) && { echo "stale run fault: not planted"; failed=$$((failed + 1)); }; \
	$(call top_view_fault,signoff_stale,python3 scripts/handoff_manifest.py summary --report $(call top_view_fault_file,stale_report.json) \
	  --match $(TOP_DIR)/final.def --out $(call top_view_fault_file,stale_summary.txt)) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
