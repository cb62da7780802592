# Layout and flat timing checks of both levels, beyond what sign-off judges

LAYOUT_CHECK_DIR := build/layout_checks
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Layouts under check
# The routed layout is the one judged. TILE_LAYOUT_STAGE=place or TOP_LAYOUT_STAGE=place checks
# the placed one, with parasitics estimated from placement for flat timing.
LAYOUT_STAGE ?= final
TILE_LAYOUT_STAGE ?= $(LAYOUT_STAGE)
TOP_LAYOUT_STAGE ?= $(LAYOUT_STAGE)
TILE_LAYOUT_DEF ?= $(TILE_DIR)/$(TILE_LAYOUT_STAGE).def
TOP_LAYOUT_DEF ?= $(TOP_DIR)/$(TOP_LAYOUT_STAGE).def
LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(LAYOUT_PLATFORM)/lef/$(macro).lef) $(TILE_LEF)

.PHONY: pin-check util-check channel-check holdbuf-check slvt-check skew-check flat-timing layout-checks
layout-checks: pin-check util-check channel-check holdbuf-check slvt-check skew-check flat-timing

# One check on one layout: $(1) report name, $(2) command
# The report is kept and shown, and a failure is noted in status, so that a target can run
# the check on both levels before it fails.
define layout_check
mkdir -p $(LAYOUT_CHECK_DIR); \
$(2) > $(LAYOUT_CHECK_DIR)/$(1).rpt 2>&1 || status=1; \
cat $(LAYOUT_CHECK_DIR)/$(1).rpt;
endef

# Tile edge pins
pin-check:
	@status=0; \
	$(call layout_check,pin,python3 scripts/pin_check.py --lef $(TILE_LEF) --tile-def $(TILE_LAYOUT_DEF) \
	  --top-def $(TOP_LAYOUT_DEF) --top-lef $(LAYOUT_LEFS)) \
	exit $$status

# Utilization, hold buffers and SLVT share of each level
TILE_UTILIZATION := 58
TOP_UTILIZATION := 52
TILE_HOLD_LIMIT := 8
TOP_HOLD_LIMIT := 10
SLVT_LIMIT := 32
hold_expect = $(if $(filter place,$(1)),,--expect-repair)

util-check:
	@status=0; \
	$(call layout_check,util.$(TILE),python3 scripts/util_check.py --def $(TILE_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --level tile --target $(TILE_UTILIZATION)) \
	$(call layout_check,util.$(TOP),python3 scripts/util_check.py --def $(TOP_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --level top --target $(TOP_UTILIZATION)) \
	exit $$status

# Hold cells are found by the names that hold repair gives them. Cells added since placement are
# listed beside them as a cross-check.
holdbuf-check:
	@status=0; \
	$(call layout_check,holdbuf.$(TILE),python3 scripts/holdbuf_check.py --def $(TILE_LAYOUT_DEF) \
	  --before $(TILE_DIR)/place.def --lef $(LAYOUT_LEFS) --limit $(TILE_HOLD_LIMIT) \
	  $(call hold_expect,$(TILE_LAYOUT_STAGE))) \
	$(call layout_check,holdbuf.$(TOP),python3 scripts/holdbuf_check.py --def $(TOP_LAYOUT_DEF) \
	  --before $(TOP_DIR)/place.def --lef $(LAYOUT_LEFS) --limit $(TOP_HOLD_LIMIT) \
	  $(call hold_expect,$(TOP_LAYOUT_STAGE))) \
	exit $$status

slvt-check:
	@status=0; \
	$(call layout_check,slvt.$(TILE),python3 scripts/slvt_check.py --def $(TILE_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --limit $(SLVT_LIMIT)) \
	$(call layout_check,slvt.$(TOP),python3 scripts/slvt_check.py --def $(TOP_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --limit $(SLVT_LIMIT)) \
	exit $$status

# Spare cells of each level, listed from its layout
.PHONY: spare-lists
spare-lists:
	@status=0; \
	$(call layout_check,spares.$(TILE),python3 scripts/spare_list.py --def $(TILE_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --out $(LAYOUT_CHECK_DIR)/$(TILE).spares.tsv) \
	$(call layout_check,spares.$(TOP),python3 scripts/spare_list.py --def $(TOP_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --out $(LAYOUT_CHECK_DIR)/$(TOP).spares.tsv) \
	exit $$status

# Maps of each level's spare groups (SVG), for the run records
.PHONY: spare-maps
spare-maps:
	@status=0; \
	$(call layout_check,spare_map.$(TILE),python3 scripts/spare_map.py --def $(TILE_LAYOUT_DEF) --lef $(LAYOUT_LEFS) --width 600 \
	  --out $(LAYOUT_CHECK_DIR)/$(TILE).spares.svg) \
	$(call layout_check,spare_map.$(TOP),python3 scripts/spare_map.py --def $(TOP_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --out $(LAYOUT_CHECK_DIR)/$(TOP).spares.svg) \
	exit $$status

# Plain channels of the top
CHANNEL_LIMIT := 10
channel-check:
	@status=0; \
	$(call layout_check,channel,python3 scripts/channel_check.py --def $(TOP_LAYOUT_DEF) --lef $(LAYOUT_LEFS) \
	  --limit $(CHANNEL_LIMIT)) \
	exit $$status

# Flat design
# Each level comes as its netlist and SPEF of that stage. A placed level gets parasitics estimated
# from its placement, and with a placed top every clock stays ideal.
FLAT_TOP_NETLIST ?= $(TOP_DIR)/$(TOP_LAYOUT_STAGE).v
FLAT_TILE_NETLIST ?= $(TILE_DIR)/$(TILE_LAYOUT_STAGE).v
flat_spef = $(if $(filter place,$(2)),$(LAYOUT_CHECK_DIR)/$(1).place.spef,$($(3))/$(2).spef)
FLAT_TOP_SPEF_ss ?= $(call flat_spef,$(TOP),$(TOP_LAYOUT_STAGE),TOP_DIR)
FLAT_TOP_SPEF_ff ?= $(FLAT_TOP_SPEF_ss)
FLAT_TILE_SPEF_ss ?= $(call flat_spef,$(TILE),$(TILE_LAYOUT_STAGE),TILE_DIR)
FLAT_TILE_SPEF_ff ?= $(FLAT_TILE_SPEF_ss)
FLAT_ESTIMATED := $(if $(filter place,$(TOP_LAYOUT_STAGE)),top) $(if $(filter place,$(TILE_LAYOUT_STAGE)),tile)
FLAT_CLOCKS := $(if $(filter place,$(TOP_LAYOUT_STAGE)),ideal,propagated)
SKEW_TARGET := 100

# Parasitics from placement
# Clock wires of the tile are priced on its clock layer, as its own flow does.
LAYOUT_LIBS_SS := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
  $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)VT_SS_nldm_$(word 2,$(subst _, ,$(group))).lib.gz)) \
  $(foreach macro,$(TOP_MACROS),$(LAYOUT_PLATFORM)/lib/NLDM/$(macro).lib)
define estimate_spef
	@mkdir -p $(@D)
	@echo "$(1): parasitics estimated from placement"
	@env ESTIMATE_LEFS="$(LAYOUT_LEFS)" ESTIMATE_LIBS="$(LAYOUT_LIBS_SS)" ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ \
	  ESTIMATE_CLOCK_LAYER=$(2) $(OPENROAD) scripts/estimate_parasitics.tcl > $@.log 2>&1 \
	  || { rm -f $@; tail -20 $@.log; exit 1; }
endef
$(LAYOUT_CHECK_DIR)/$(TILE).place.spef: $(TILE_DIR)/place.def scripts/estimate_parasitics.tcl
	$(call estimate_spef,$(TILE),M5)
$(LAYOUT_CHECK_DIR)/$(TOP).place.spef: $(TOP_DIR)/place.def scripts/estimate_parasitics.tcl
	$(call estimate_spef,$(TOP),)

# Parasitics of the routed levels come with their stage's database
$(TILE_DIR)/final.spef: $(TILE_DIR)/final.odb
	@test -f $@
$(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
	@test -f $@

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
  $(sort $(FLAT_TOP_SPEF_ss) $(FLAT_TOP_SPEF_ff) $(FLAT_TILE_SPEF_ss) $(FLAT_TILE_SPEF_ff))
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_ss) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_ff) \
  FLAT_TILE_SPEF_SS=$(FLAT_TILE_SPEF_ss) FLAT_TILE_SPEF_FF=$(FLAT_TILE_SPEF_ff) \
  FLAT_ESTIMATED="$(strip $(FLAT_ESTIMATED))"

# Flat timing of every crossing, at SS and FF, in each mode
# The timer's messages stay in the log; the report holds the figures.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(LAYOUT_CHECK_DIR); status=0; \
	for mode in func shift; do \
	  env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=constraints/$(TOP).$$mode.sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    $(TIMER) scripts/flat_timing.tcl > $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.log 2>&1 || status=1; \
	  sed -n '/^flat timing, mode/,$$p' $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.log | grep -v -E '^(Warning|\[WARNING)' \
	    > $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.rpt; \
	  cat $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.rpt; \
	  grep -q "^flat timing $$mode: PASS" $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.rpt || status=1; \
	  grep -q "^flat timing $$mode: " $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.rpt \
	    || { echo "flat timing $$mode: FAIL (no result)"; tail -5 $(LAYOUT_CHECK_DIR)/flat_timing.$$mode.log; }; \
	done; \
	exit $$status

# Clock skew over both levels, one corner a session
skew-check: $(FLAT_INPUTS)
	@mkdir -p $(LAYOUT_CHECK_DIR); status=0; \
	for corner in ss ff; do \
	  env $(FLAT_ENV) FLAT_CORNERS=$$corner FLAT_MODE=func FLAT_SDC=constraints/$(TOP).func.sdc \
	    SKEW_TARGET=$(SKEW_TARGET) $(TIMER) scripts/skew_check.tcl > $(LAYOUT_CHECK_DIR)/skew.$$corner.log 2>&1 || status=1; \
	  sed -n '/^skew check at/,$$p' $(LAYOUT_CHECK_DIR)/skew.$$corner.log | grep -v -E '^(Warning|\[WARNING)' \
	    > $(LAYOUT_CHECK_DIR)/skew.$$corner.rpt; \
	  cat $(LAYOUT_CHECK_DIR)/skew.$$corner.rpt; \
	  grep -q "^skew check $$corner: PASS" $(LAYOUT_CHECK_DIR)/skew.$$corner.rpt || status=1; \
	  grep -q "^skew check $$corner: " $(LAYOUT_CHECK_DIR)/skew.$$corner.rpt \
	    || { echo "skew check $$corner: FAIL (no result)"; tail -5 $(LAYOUT_CHECK_DIR)/skew.$$corner.log; }; \
	done; \
	exit $$status

# Each layout check on a layout with a fault put in, which it must fail
.PHONY: layout-check-faults
layout-check-faults:
	@python3 scripts/layout_check_faults.py --tile-lef $(TILE_LEF) --tile-def $(TILE_LAYOUT_DEF) \
	  --top-def $(TOP_LAYOUT_DEF) --lef $(LAYOUT_LEFS) --out $(LAYOUT_CHECK_DIR)/faults

# Flat timing on a faster clock and on a tile SPEF cut in half, each of which it must fail
FLAT_FAULT_DIR := $(LAYOUT_CHECK_DIR)/faults
define flat_fault
env $(FLAT_ENV) $(2) FLAT_MODE=func FLAT_CLOCKS=$(FLAT_CLOCKS) \
  $(TIMER) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/$(1).log 2>&1; \
if [ $$? -ne 0 ] && grep -q "^flat timing func: FAIL" $(FLAT_FAULT_DIR)/$(1).log; then \
  echo "flat timing, $(3): fails as it must ($$(grep -m1 '^$(4)' $(FLAT_FAULT_DIR)/$(1).log | cut -c1-100))"; \
  passed=$$((passed + 1)); \
else \
  echo "flat timing, $(3): DID NOT FAIL"; failed=$$((failed + 1)); \
fi;
endef

.PHONY: flat-timing-faults
flat-timing-faults: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULT_DIR); passed=0; failed=0; \
	sed -e 's|\[file dirname \[info script\]\]|constraints|' constraints/$(TOP).func.sdc > $(FLAT_FAULT_DIR)/grade_named.sdc; \
	sed -e 's/^set core_period $$grade_core_period$$/set core_period 300/' $(FLAT_FAULT_DIR)/grade_named.sdc > $(FLAT_FAULT_DIR)/fast_clock.sdc; \
	if cmp -s $(FLAT_FAULT_DIR)/grade_named.sdc $(FLAT_FAULT_DIR)/fast_clock.sdc; then \
	  echo "flat timing, core_clk at 300 ps: fault not planted"; failed=$$((failed + 1)); \
	else \
	  $(call flat_fault,fast_clock,FLAT_SDC=$(FLAT_FAULT_DIR)/fast_clock.sdc,core_clk at 300 ps,violation) \
	fi; \
	nets=$$(grep -c '^\*D_NET' $(FLAT_TILE_SPEF_ss)); \
	awk -v half=$$((nets / 2)) '/^\*D_NET/ { count++ } count <= half' $(FLAT_TILE_SPEF_ss) > $(FLAT_FAULT_DIR)/tile_half.spef; \
	$(call flat_fault,tile_half,FLAT_SDC=constraints/$(TOP).func.sdc FLAT_TILE_SPEF_SS=$(FLAT_FAULT_DIR)/tile_half.spef \
	  FLAT_TILE_SPEF_FF=$(FLAT_FAULT_DIR)/tile_half.spef,half the tile's nets left out of its SPEF,parasitics) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Settling of scan_en at every scan enable, on the flat design with scan_en free, at SS and FF:
# the wait from a change to the next clock edge and the hold after the edge before it, against
# the figures that the integration notes give the tester
SCAN_EN_WAIT_PS := 5000
SCAN_EN_HOLD_PS := 600
.PHONY: scan-enable-timing scan-enable-timing-faults
define scan_enable_run
env $(FLAT_ENV) SCAN_EN_WAIT_PS=$(SCAN_EN_WAIT_PS) SCAN_EN_HOLD_PS=$(SCAN_EN_HOLD_PS) $(2) FLAT_CORNERS=$(1) FLAT_SDC=constraints/$(TOP).func.sdc \
  $(TIMER) scripts/scan_enable_timing.tcl > $(3).log 2>&1
endef
scan-enable-timing: $(FLAT_INPUTS)
	@mkdir -p $(LAYOUT_CHECK_DIR); status=0; \
	for corner in ss ff; do \
	  $(call scan_enable_run,$$corner,,$(LAYOUT_CHECK_DIR)/scan_enable.$$corner) || status=1; \
	  sed -n '/^scan enable timing at/,$$p' $(LAYOUT_CHECK_DIR)/scan_enable.$$corner.log | grep -v -E '^(Warning|\[WARNING)' \
	    > $(LAYOUT_CHECK_DIR)/scan_enable.$$corner.rpt; \
	  cat $(LAYOUT_CHECK_DIR)/scan_enable.$$corner.rpt; \
	  grep -q "^scan enable timing $$corner: PASS" $(LAYOUT_CHECK_DIR)/scan_enable.$$corner.rpt || status=1; \
	  grep -q "^scan enable timing $$corner: " $(LAYOUT_CHECK_DIR)/scan_enable.$$corner.rpt \
	    || { echo "scan enable timing $$corner: FAIL (no result)"; tail -5 $(LAYOUT_CHECK_DIR)/scan_enable.$$corner.log; }; \
	done; \
	exit $$status

# The same at SS with a stated wait of 100 ps, and with tile 3's scan enable input cut from the top,
# each of which it must fail
define scan_enable_fault
$(call scan_enable_run,ss,$(1),$(FLAT_FAULT_DIR)/scan_enable_$(2)); \
if [ $$? -ne 0 ] && grep -q "^scan enable timing ss: FAIL" $(FLAT_FAULT_DIR)/scan_enable_$(2).log \
    && grep -q "^  $(4)" $(FLAT_FAULT_DIR)/scan_enable_$(2).log; then \
  echo "scan enable timing, $(3): fails as it must ($$(grep -m1 '^  $(4)' $(FLAT_FAULT_DIR)/scan_enable_$(2).log | cut -c3-100))"; \
  passed=$$((passed + 1)); \
else \
  echo "scan enable timing, $(3): DID NOT FAIL"; failed=$$((failed + 1)); \
fi;
endef
scan-enable-timing-faults: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULT_DIR); passed=0; failed=0; \
	$(call scan_enable_fault,SCAN_EN_WAIT_PS=100,short_wait,a stated wait of 100 ps,wait from a change) \
	python3 scripts/netlist_cut_pin.py --netlist $(FLAT_TOP_NETLIST) --instance u_tile_3 --pin w_scan_en \
	  --out $(FLAT_FAULT_DIR)/top_tile3_cut.v \
	  && { $(call scan_enable_fault,FLAT_TOP_NETLIST=$(FLAT_FAULT_DIR)/top_tile3_cut.v,tile3_cut,tile 3's scan enable cut,not reached) } \
	  || { echo "scan enable timing, tile 3's scan enable cut: fault not planted"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
