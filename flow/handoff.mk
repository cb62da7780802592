# Hand-off views of both levels from the final databases, with their checks and a manifest

HANDOFF_DIR := build/handoff
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_STEPS := $(HANDOFF_DIR)/.steps
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift

# Sign-off runs whose parasitics and summaries are handed off
# Each must have judged the level's final DEF as it is now, or the hand-off fails.
HANDOFF_SIGNOFF_TILE ?= build/signoff/$(TILE)
HANDOFF_SIGNOFF_TOP ?= build/signoff/$(TOP)

HANDOFF_INPUTS := $(foreach file,odb def v gds spef,$(TILE_DIR)/final.$(file) $(TOP_DIR)/final.$(file)) \
  $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_TILE_VIEW_TYPICAL) \
  $(TOP_VIEW_FILES) $(TOP_VIEW_CHECK_DIR)/abstract.rpt $(TOP_VIEW_CHECK_DIR)/liberty.rpt $(TOP_VIEW_TIMING_DIR)/compare.rpt \
  $(foreach run,$(HANDOFF_SIGNOFF_TILE) $(HANDOFF_SIGNOFF_TOP),$(run)/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(run)/parasitics/$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TILE).$(mode).sdc constraints/$(TOP).$(mode).sdc) $(GRADE_SDC)

# Products of the build that the hand-off reads
# make signoff lists them in its run's ledger (scripts/run_ledger.py), and the hand-off fails unless
# every one of them was made by that one run, which passed, at this commit, and is unchanged since.
HANDOFF_PRODUCTS := $(filter build/%,$(HANDOFF_INPUTS))
HANDOFF_RUNS := $(SIGNOFF_DIR)/runs.tsv
HANDOFF_LEDGER := $(SIGNOFF_DIR)/ledger.tsv

.PHONY: run-products
run-products:
	@echo $(HANDOFF_PRODUCTS)

# One file into the hand-off: $(1) source, $(2) place under the folder, $(3) step that made it
define handoff_copy
mkdir -p $(dir $(HANDOFF_DIR)/$(2)); cp $(1) $(HANDOFF_DIR)/$(2) || status=1; \
printf '%s\t%s\t%s\n' '$(2)' '$(3)' '$(1)' >> $(HANDOFF_STEPS);
endef

# One check or writer into a report: $(1) report name, $(2) command, $(3) step
# A failure is noted in status, so that every step runs before the target fails.
define handoff_report
mkdir -p $(HANDOFF_REPORTS); \
$(2) > $(HANDOFF_REPORTS)/$(1) 2>&1 || { status=1; echo "FAILED: $(1)"; }; \
grep -E '^(FAIL|STALE|[a-z_ ]+: (PASS|FAIL))' $(HANDOFF_REPORTS)/$(1) | tail -8; \
printf '%s\t%s\n' 'reports/$(1)' '$(3)' >> $(HANDOFF_STEPS);
endef

# Views
# The tile's typical view is the one that the top's sign-off reads for power and drop.
define handoff_views
$(call handoff_copy,$(TILE_LEF),$(TILE)/$(TILE).lef,make tile-views (flow/tile/views.tcl)) \
$(call handoff_copy,$(TILE_LIB_SLOW),$(TILE)/$(TILE)_ss.lib,make tile-views (flow/tile/views.tcl)) \
$(call handoff_copy,$(TILE_LIB_FAST),$(TILE)/$(TILE)_ff.lib,make tile-views (flow/tile/views.tcl)) \
$(call handoff_copy,$(TOP_TILE_VIEW_TYPICAL),$(TILE)/$(TILE)_tt.lib,make top-finish (flow/tile/views.tcl)) \
$(call handoff_copy,$(TILE_DIR)/final.gds,$(TILE)/$(TILE).gds,make tile-finish (flow/tile/merge_gds.py)) \
$(call handoff_copy,$(TILE_DIR)/final.v,$(TILE)/$(TILE).v,make tile-finish (flow/tile/finish.tcl)) \
$(call handoff_copy,$(TOP_DIR)/final.gds,$(TOP)/$(TOP).gds,make top-gds (flow/top/merge_gds.py)) \
$(call handoff_copy,$(TOP_LEF),$(TOP)/$(TOP).lef,make top-views (flow/top/views.tcl)) \
$(call handoff_copy,$(TOP_LEF_OVERLAP),$(TOP)/$(TOP)_overlap.lef,make top-views (flow/top/views.tcl)) \
$(foreach lib,$(TOP_VIEW_LIBS),$(call handoff_copy,$(lib),$(TOP)/$(notdir $(lib)),make top-views (flow/top/views.tcl))) \
$(call handoff_copy,$(TOP_VIEW_CHECK_DIR)/abstract.rpt,reports/abstract.$(TOP).rpt,make top-views (scripts/abstract_check.py)) \
$(call handoff_copy,$(TOP_VIEW_TIMING_DIR)/compare.rpt,reports/view_timing.$(TOP).rpt,make top-view-timing (scripts/top_view_compare.py)) \
$(call handoff_copy,$(TOP_DIR)/final.v,$(TOP)/$(TOP).v,make top-finish (flow/top/finish.tcl))
endef

# Parasitics
# Sign-off's extraction of each corner, so that the SPEF is the one the sign-off timed. The kit has
# one set of extraction rules, so the three corners' files hold the same extraction.
define handoff_parasitics
$(foreach corner,$(HANDOFF_CORNERS),\
$(call handoff_copy,$(HANDOFF_SIGNOFF_TILE)/parasitics/$(corner).spef,$(TILE)/$(TILE).$(corner).spef,signoff run $(HANDOFF_SIGNOFF_TILE) (parasitics)) \
$(call handoff_copy,$(HANDOFF_SIGNOFF_TOP)/parasitics/$(corner).spef,$(TOP)/$(TOP).$(corner).spef,signoff run $(HANDOFF_SIGNOFF_TOP) (parasitics)))
endef

# Constraints of each mode, written out whole so that they read without the sign-off's SDC helper
handoff_sdc_env = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef \
    HANDOFF_TILE_LIB_$(corner)=$(HANDOFF_DIR)/$(TILE)/$(TILE)_$(call lower,$(corner)).lib) \
  HANDOFF_SDC_IN=constraints/$(1).$(2).sdc HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc
lower = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
define handoff_constraints
$(foreach level,$(TILE) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
$(call handoff_report,sdc.$(level).$(mode).log,env $(call handoff_sdc_env,$(level),$(mode)) $(TIMER) scripts/handoff_sdc.tcl,scripts/handoff_sdc.tcl (make handoff)) \
printf '%s\t%s\n' '$(level)/$(level).$(mode).sdc' 'scripts/handoff_sdc.tcl from constraints/$(level).$(mode).sdc (make handoff)' >> $(HANDOFF_STEPS);))
endef

# Checks of the views
HANDOFF_SCAN_PORTS_$(TILE) := w_scan_en w_scan_fwd e_scan_fwd e_scan_ret w_scan_ret e_scan_en
HANDOFF_SCAN_PORTS_$(TOP) := scan_en scan_in scan_out

define handoff_checks
$(call handoff_report,liberty_check.rpt,python3 scripts/liberty_check.py --lef $(HANDOFF_DIR)/$(TILE)/$(TILE).lef \
  $(foreach corner,ss ff tt,--lib $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(corner).lib),scripts/liberty_check.py (make handoff)) \
$(call handoff_report,liberty_check.$(TOP).rpt,python3 scripts/liberty_check.py --level top --lef $(HANDOFF_DIR)/$(TOP)/$(TOP).lef \
  --allow signoff/$(TOP).toml $(foreach lib,$(TOP_VIEW_LIBS),--lib $(HANDOFF_DIR)/$(TOP)/$(notdir $(lib))),scripts/liberty_check.py (make handoff)) \
$(call handoff_report,gds_check.rpt,$(PIN) klayout -zz -r scripts/gds_check.py -rd top=$(HANDOFF_DIR)/$(TOP)/$(TOP).gds \
  -rd block=$(HANDOFF_DIR)/$(TILE)/$(TILE).gds -rd block_cell=$(TILE) -rd instances=8 -rd allow_empty='$(TOP_EMPTY_CELLS)',scripts/gds_check.py (make handoff)) \
$(foreach level,$(TILE) $(TOP),$(call handoff_report,netlist_check.$(level).rpt,python3 scripts/netlist_scan_check.py \
  --netlist $(HANDOFF_DIR)/$(level)/$(level).v --module $(level) --ports $(HANDOFF_SCAN_PORTS_$(level)),scripts/netlist_scan_check.py (make handoff)))
endef

# Reports of the layout checks and of sign-off
# The layout checks run as make targets of their own. The final databases are taken as they are
# (make -o), so that nothing of the flow is rebuilt under the hand-off.
HANDOFF_KEEP := $(foreach file,odb,-o $(TILE_DIR)/final.$(file) -o $(TOP_DIR)/final.$(file))
define handoff_layout_reports
$(call handoff_report,flat_timing.log,$(MAKE) --no-print-directory $(HANDOFF_KEEP) flat-timing LAYOUT_CHECK_DIR=$(HANDOFF_REPORTS)/flat,make flat-timing (scripts/flat_timing.tcl)) \
$(foreach mode,$(HANDOFF_MODES),printf '%s\t%s\n' 'reports/flat/flat_timing.$(mode).rpt' 'make flat-timing (scripts/flat_timing.tcl)' >> $(HANDOFF_STEPS); \
  printf '%s\t%s\n' 'reports/flat/flat_timing.$(mode).log' 'make flat-timing (scripts/flat_timing.tcl)' >> $(HANDOFF_STEPS);) \
$(call handoff_report,scan_enable.log,$(MAKE) --no-print-directory $(HANDOFF_KEEP) scan-enable-timing LAYOUT_CHECK_DIR=$(HANDOFF_REPORTS)/scan_enable,make scan-enable-timing (scripts/scan_enable_timing.tcl)) \
$(foreach corner,ss ff,printf '%s\t%s\n' 'reports/scan_enable/scan_enable.$(corner).rpt' 'make scan-enable-timing (scripts/scan_enable_timing.tcl)' >> $(HANDOFF_STEPS); \
  printf '%s\t%s\n' 'reports/scan_enable/scan_enable.$(corner).log' 'make scan-enable-timing (scripts/scan_enable_timing.tcl)' >> $(HANDOFF_STEPS);) \
$(call handoff_report,pin_check.log,$(MAKE) --no-print-directory pin-check LAYOUT_CHECK_DIR=$(HANDOFF_REPORTS)/pins,make pin-check (scripts/pin_check.py)) \
printf '%s\t%s\n' 'reports/pins/pin.rpt' 'make pin-check (scripts/pin_check.py)' >> $(HANDOFF_STEPS);
endef

# Port timing of the top with the tiles' views, one corner a session
handoff_port_env = PORT_CORNER=$(1) PORT_MODE=func PORT_SDC=constraints/$(TOP).func.sdc PORT_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v \
  $(foreach corner,SS FF,PORT_SPEF_$(corner)=$(HANDOFF_DIR)/$(TOP)/$(TOP).$(corner).spef \
    PORT_TILE_LIB_$(corner)=$(HANDOFF_DIR)/$(TILE)/$(TILE)_$(call lower,$(corner)).lib)
define handoff_port_reports
$(foreach corner,ss ff,$(call handoff_report,port_timing.$(corner).rpt,env $(call handoff_port_env,$(corner)) $(TIMER) scripts/port_timing.tcl,scripts/port_timing.tcl (make handoff)))
endef

# Spare cells of each level: names, cells, places and whether an edit has taken each
define handoff_spare_lists
$(foreach level,$(TILE) $(TOP),$(call handoff_report,spares.$(level).log,python3 scripts/spare_list.py \
  --def $($(if $(filter $(TILE),$(level)),TILE,TOP)_DIR)/final.def --lef $(LAYOUT_LEFS) --out $(HANDOFF_DIR)/$(level)/$(level).spares.tsv,scripts/spare_list.py (make handoff)) \
printf '%s\t%s\n' '$(level)/$(level).spares.tsv' 'scripts/spare_list.py from the final DEF (make handoff)' >> $(HANDOFF_STEPS);)
endef

# Outlines, notch and pins by edge
define handoff_outline_reports
$(call handoff_report,outline.$(TOP).rpt,python3 scripts/outline_report.py --def $(TOP_DIR)/final.def --notch,scripts/outline_report.py (make handoff)) \
$(call handoff_report,outline.$(TILE).rpt,python3 scripts/outline_report.py --def $(TILE_DIR)/final.def,scripts/outline_report.py (make handoff))
endef

define handoff_signoff_reports
$(call handoff_report,signoff.$(TILE).log,python3 scripts/handoff_manifest.py summary --report $(HANDOFF_SIGNOFF_TILE)/report.json \
  --match $(TILE_DIR)/final.def --match $(TILE_DIR)/final.gds --out $(HANDOFF_REPORTS)/signoff.$(TILE).txt,scripts/handoff_manifest.py summary (make handoff)) \
$(call handoff_report,signoff.$(TOP).log,python3 scripts/handoff_manifest.py summary --report $(HANDOFF_SIGNOFF_TOP)/report.json \
  --match $(TOP_DIR)/final.def --out $(HANDOFF_REPORTS)/signoff.$(TOP).txt,scripts/handoff_manifest.py summary (make handoff)) \
$(foreach level,$(TILE) $(TOP),printf '%s\t%s\n' 'reports/signoff.$(level).txt' 'scripts/handoff_manifest.py summary (make handoff)' >> $(HANDOFF_STEPS);) \
$(call handoff_copy,$(HANDOFF_SIGNOFF_TILE)/report.json,reports/signoff.$(TILE).json,signoff run $(HANDOFF_SIGNOFF_TILE)) \
$(call handoff_copy,$(HANDOFF_SIGNOFF_TOP)/report.json,reports/signoff.$(TOP).json,signoff run $(HANDOFF_SIGNOFF_TOP))
endef

.PHONY: handoff
handoff:
	@missing=$$(for file in $(HANDOFF_INPUTS); do [ -s $$file ] || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, inputs missing:"; echo "$$missing" | sed 's/^/  /'; exit 1; fi
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_REPORTS) && : > $(HANDOFF_STEPS)
	@status=0; \
	echo "handoff: the run that made the products"; \
	$(call handoff_report,run_check.rpt,python3 scripts/run_ledger.py check --runs $(HANDOFF_RUNS) --ledger $(HANDOFF_LEDGER) \
	  --commit $$(git rev-parse HEAD) $(HANDOFF_PRODUCTS),scripts/run_ledger.py check (make handoff)) \
	echo "handoff: views and netlists"; $(handoff_views) \
	echo "handoff: parasitics"; $(handoff_parasitics) \
	echo "handoff: constraints"; $(handoff_constraints) \
	echo "handoff: checks of the views"; $(handoff_checks) \
	echo "handoff: layout checks"; $(handoff_layout_reports) \
	echo "handoff: ports and outlines"; $(handoff_port_reports) $(handoff_outline_reports) \
	echo "handoff: spare cells"; $(handoff_spare_lists) \
	echo "handoff: sign-off"; $(handoff_signoff_reports) \
	python3 scripts/handoff_manifest.py manifest --dir $(HANDOFF_DIR) --steps $(HANDOFF_STEPS) \
	  --runs $(HANDOFF_RUNS) --ledger $(HANDOFF_LEDGER) || status=1; \
	rm -f $(HANDOFF_STEPS); \
	for level in $(TILE) $(TOP); do \
	  echo "sign-off of $$level: $$(grep -h '^verdict' $(HANDOFF_REPORTS)/signoff.$$level.txt 2>/dev/null || echo 'no summary')"; \
	done; \
	echo "handoff: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST.tsv) - 2)) files in $(HANDOFF_DIR)"; \
	exit $$status

# Top timing with the tiles' views against flat timing
# Each tile pin that crosses a level is timed both ways at SS and FF in each mode. The flat side
# reads the tiles' SPEF under every instance, as the flat timing check does. The view session runs
# first, because the flat session counts the port budgets from the registers that it names.
VIEW_TIMING_DIR := build/view_timing
VIEW_ENV = $(FLAT_ENV) VIEW_LIB_SS=$(TILE_LIB_SLOW) VIEW_LIB_FF=$(TILE_LIB_FAST)

.PHONY: view-timing
view-timing:
	@missing=$$(for file in $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF_ss) $(FLAT_TILE_SPEF_ss) \
	  $(TILE_LIB_SLOW) $(TILE_LIB_FAST); do [ -s $$file ] || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "view timing: FAIL, inputs missing: $$missing"; exit 1; fi
	@mkdir -p $(VIEW_TIMING_DIR); status=0; \
	python3 scripts/run_ledger.py check --runs $(HANDOFF_RUNS) --ledger $(HANDOFF_LEDGER) --commit $$(git rev-parse HEAD) \
	  $(sort $(FLAT_INPUTS) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)) > $(VIEW_TIMING_DIR)/run_check.rpt 2>&1 || status=1; \
	cat $(VIEW_TIMING_DIR)/run_check.rpt; \
	rm -f $(VIEW_TIMING_DIR)/*.tsv $(VIEW_TIMING_DIR)/*.sdc; \
	for mode in $(HANDOFF_MODES); do \
	  for method in view flat; do \
	    env $(VIEW_ENV) VIEW_METHOD=$$method VIEW_OUT=$(VIEW_TIMING_DIR)/$$method.$$mode.tsv FLAT_MODE=$$mode \
	      FLAT_SDC=constraints/$(TOP).$$mode.sdc VIEW_REFERENCE=$(VIEW_TIMING_DIR)/view.$$mode.tsv \
	      $(TIMER) scripts/view_timing.tcl > $(VIEW_TIMING_DIR)/$$method.$$mode.log 2>&1 \
	      || { status=1; echo "view timing $$method $$mode: FAIL"; tail -5 $(VIEW_TIMING_DIR)/$$method.$$mode.log; }; \
	    grep '^view timing' $(VIEW_TIMING_DIR)/$$method.$$mode.log; \
	  done; \
	done; \
	python3 scripts/view_compare.py --view $(TILE_LIB_SLOW) --view $(TILE_LIB_FAST) $(VIEW_TIMING_DIR)/*.tsv \
	  > $(VIEW_TIMING_DIR)/view_vs_flat.rpt || status=1; \
	cat $(VIEW_TIMING_DIR)/view_vs_flat.rpt; \
	exit $$status

# The comparison on tables with a fault put in, which it must fail: a view slack raised by 20 ps,
# and a flat table that names another register for the port budgets of core_clk
VIEW_FAULT_DIR := $(VIEW_TIMING_DIR)/faults
VIEW_FAULT_TABLES := $(foreach method,view flat,$(foreach mode,$(HANDOFF_MODES),$(VIEW_TIMING_DIR)/$(method).$(mode).tsv))
view_compare_fault = python3 scripts/view_compare.py --view $(TILE_LIB_SLOW) --view $(TILE_LIB_FAST) \
  $(filter-out $(VIEW_TIMING_DIR)/$(1).tsv,$(VIEW_FAULT_TABLES)) $(VIEW_FAULT_DIR)/$(2).tsv
define view_fault
if $(2) > $(VIEW_FAULT_DIR)/$(1).log 2>&1; then \
  echo "$(1): DID NOT FAIL"; failed=$$((failed + 1)); \
else \
  echo "$(1): fails as it must ($$(grep -m1 'FAIL' $(VIEW_FAULT_DIR)/$(1).log | cut -c1-110))"; passed=$$((passed + 1)); \
fi;
endef

.PHONY: view-timing-faults
view-timing-faults:
	@rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR); passed=0; failed=0; \
	for table in $(VIEW_FAULT_TABLES); do \
	  [ -s $$table ] || { echo "comparison faults: no $$table, run make view-timing first"; failed=$$((failed + 1)); }; \
	done; \
	awk -F'\t' -v OFS='\t' '$$5 == "hold" && $$6 != "-" && !done {$$6 = sprintf("%.2f", $$6 + 20); done = 1} 1' \
	  $(VIEW_TIMING_DIR)/view.func.tsv > $(VIEW_FAULT_DIR)/optimistic.tsv; \
	awk -F'\t' -v OFS='\t' '$$5 == "reference" && $$3 == "core_clk" {$$7 = $$7 "_moved"} 1' \
	  $(VIEW_TIMING_DIR)/flat.func.tsv > $(VIEW_FAULT_DIR)/other_reference.tsv; \
	for fault in view.func:optimistic flat.func:other_reference; do \
	  cmp -s $(VIEW_TIMING_DIR)/$${fault%%:*}.tsv $(VIEW_FAULT_DIR)/$${fault#*:}.tsv \
	    && { echo "comparison fault $${fault#*:}: not planted"; failed=$$((failed + 1)); }; \
	done; \
	$(call view_fault,compare_optimistic,$(call view_compare_fault,view.func,optimistic)) \
	$(call view_fault,compare_other_reference,$(call view_compare_fault,flat.func,other_reference)) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each hand-off check on an input with a fault put in, which it must fail
HANDOFF_FAULT_DIR := build/handoff_faults
handoff_lib = $(HANDOFF_FAULT_DIR)/$(1).lib
define handoff_fault
if $(2) > $(HANDOFF_FAULT_DIR)/$(1).log 2>&1; then \
  echo "$(1): DID NOT FAIL"; failed=$$((failed + 1)); \
else \
  echo "$(1): fails as it must ($$(grep -m1 -E '(FAIL|STALE)' $(HANDOFF_FAULT_DIR)/$(1).log | sed 's/^ *//' | cut -c1-100))"; passed=$$((passed + 1)); \
fi;
endef

# Port timing against the reference register of the constraints, as the timer reads them, which
# the reference check must fail (the worst AXI4 output at SS then reads 137.9 ps on c4036b5)
handoff_fault_port_env = PORT_CORNER=ss PORT_MODE=func PORT_SDC=constraints/$(TOP).func.sdc PORT_NETLIST=$(TOP_DIR)/final.v \
  PORT_SPEF_SS=$(HANDOFF_SIGNOFF_TOP)/parasitics/SS.spef PORT_TILE_LIB_SS=$(TILE_LIB_SLOW)

.PHONY: handoff-check-faults
handoff-check-faults: top-views-check-faults view-timing-faults
	@mkdir -p $(HANDOFF_FAULT_DIR); passed=0; failed=0; \
	sed '/pin("e_act_data\[0\]")/{n;s/direction : output/direction : input/}' $(TILE_LIB_SLOW) > $(call handoff_lib,direction); \
	sed 's/pin("w_act_valid")/pin("w_act_valid_lost")/' $(TILE_LIB_SLOW) > $(call handoff_lib,missing_pin); \
	sed '0,/timing_type : setup_rising/s//timing_type : removal_rising/' $(TILE_LIB_SLOW) > $(call handoff_lib,no_setup); \
	sed 's/related_pin : "clk_rep_c_in"/related_pin : "clk_rep_w_in"/' $(TILE_LIB_FAST) > $(call handoff_lib,repeater); \
	for fault in direction missing_pin no_setup repeater; do \
	  if cmp -s $(TILE_LIB_SLOW) $(call handoff_lib,$$fault) || cmp -s $(TILE_LIB_FAST) $(call handoff_lib,$$fault); then \
	    echo "liberty fault $$fault: not planted"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(foreach fault,direction missing_pin no_setup repeater,$(call handoff_fault,liberty_$(fault),python3 scripts/liberty_check.py \
	  --lef $(TILE_LEF) --lib $(call handoff_lib,$(fault)))) \
	sed '0,/^\(\s*\)SDFHx1_ASAP7_75t_R /s//\1DFFHQNx1_ASAP7_75t_R /' $(TILE_DIR)/final.v > $(HANDOFF_FAULT_DIR)/plain_flop.v; \
	$(call handoff_fault,netlist_plain_flop,python3 scripts/netlist_scan_check.py --netlist $(HANDOFF_FAULT_DIR)/plain_flop.v \
	  --module $(TILE) --ports $(HANDOFF_SCAN_PORTS_$(TILE))) \
	$(call handoff_fault,netlist_scan_port,python3 scripts/netlist_scan_check.py --netlist $(TILE_DIR)/final.v \
	  --module $(TILE) --ports $(HANDOFF_SCAN_PORTS_$(TILE)) scan_test_in) \
	$(call handoff_fault,gds_instances,$(PIN) klayout -zz -r scripts/gds_check.py -rd top=$(TOP_DIR)/final.gds -rd block=$(TILE_DIR)/final.gds \
	  -rd block_cell=$(TILE) -rd instances=9 -rd allow_empty='$(TOP_EMPTY_CELLS)') \
	$(call handoff_fault,gds_empty_memory,$(PIN) klayout -zz -r scripts/gds_check.py -rd top=$(TOP_DIR)/final.gds -rd block=$(TILE_DIR)/final.gds \
	  -rd block_cell=$(TILE) -rd instances=8 -rd allow_empty='fakeram.*') \
	$(PIN) klayout -zz -r scripts/gds_drop_shape.py -rd in=$(TILE_DIR)/final.gds -rd out=$(HANDOFF_FAULT_DIR)/tile_short.gds \
	  > $(HANDOFF_FAULT_DIR)/tile_short.log 2>&1; \
	$(call handoff_fault,gds_block_content,$(PIN) klayout -zz -r scripts/gds_check.py -rd top=$(TOP_DIR)/final.gds \
	  -rd block=$(HANDOFF_FAULT_DIR)/tile_short.gds -rd block_cell=$(TILE) -rd instances=8 -rd allow_empty='$(TOP_EMPTY_CELLS)') \
	printf '{"name": "stale", "top": "$(TILE)", "verdict": "PASS", "checks": {}, "inputs": {"$(TILE_DIR)/final.def": "%064d"}}\n' 0 \
	  > $(HANDOFF_FAULT_DIR)/stale_report.json; \
	$(call handoff_fault,signoff_stale,python3 scripts/handoff_manifest.py summary --report $(HANDOFF_FAULT_DIR)/stale_report.json \
	  --match $(TILE_DIR)/final.def --out $(HANDOFF_FAULT_DIR)/stale_summary.txt) \
	$(call handoff_fault,outline_no_notch,python3 scripts/outline_report.py --def $(TILE_DIR)/final.def --notch) \
	$(call handoff_fault,port_reference_register,env $(call handoff_fault_port_env) PORT_REFERENCE=register \
	  $(TIMER) scripts/port_timing.tcl) \
	awk -F'\t' 'BEGIN {OFS = "\t"} NR > 2 && !done {$$3 = sprintf("%064d", 0); done = 1} 1' $(HANDOFF_LEDGER) \
	  > $(HANDOFF_FAULT_DIR)/ledger_changed.tsv; \
	awk -F'\t' 'BEGIN {OFS = "\t"} NR > 2 && !done {$$5 = "signoff-0000000000-19700101T000000Z"; done = 1} 1' $(HANDOFF_LEDGER) \
	  > $(HANDOFF_FAULT_DIR)/ledger_other_run.tsv; \
	awk -F'\t' 'BEGIN {OFS = "\t"} {lines[NR] = $$0} END {for (n = 1; n < NR; n++) print lines[n]; \
	  $$0 = lines[NR]; $$7 = 1; print}' $(HANDOFF_RUNS) > $(HANDOFF_FAULT_DIR)/runs_failed.tsv; \
	$(call handoff_fault,run_changed,python3 scripts/run_ledger.py check --runs $(HANDOFF_RUNS) \
	  --ledger $(HANDOFF_FAULT_DIR)/ledger_changed.tsv $(HANDOFF_PRODUCTS)) \
	$(call handoff_fault,run_other,python3 scripts/run_ledger.py check --runs $(HANDOFF_RUNS) \
	  --ledger $(HANDOFF_FAULT_DIR)/ledger_other_run.tsv $(HANDOFF_PRODUCTS)) \
	$(call handoff_fault,run_failed,python3 scripts/run_ledger.py check --runs $(HANDOFF_FAULT_DIR)/runs_failed.tsv \
	  --ledger $(HANDOFF_LEDGER) $(HANDOFF_PRODUCTS)) \
	$(call handoff_fault,run_commit,python3 scripts/run_ledger.py check --runs $(HANDOFF_RUNS) \
	  --ledger $(HANDOFF_LEDGER) --commit $(shell printf '%040d' 0) $(HANDOFF_PRODUCTS)) \
	$(call handoff_fault,run_unlisted,python3 scripts/run_ledger.py check --runs $(HANDOFF_RUNS) \
	  --ledger $(HANDOFF_LEDGER) $(HANDOFF_PRODUCTS) $(TOP_DIR)/place.odb) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The spare lists of the hand-off, kept in the repository beside their generator
# (scripts/spare_list.py), each headed with the run whose final DEF it was written from. make
# handoff first checks that every product it reads was made by that run, at this commit.
SPARE_LIST_DIR := spares
.PHONY: spare-lists-commit
spare-lists-commit:
	@test -s $(HANDOFF_DIR)/MANIFEST.tsv || { echo "no hand-off in $(HANDOFF_DIR): run make handoff first"; exit 1; }
	@run=$$(awk -F'\t' 'NR > 2 {run = $$1} END {print run}' $(HANDOFF_RUNS)); test -n "$$run" || { echo "no run in $(HANDOFF_RUNS)"; exit 1; }; \
	mkdir -p $(SPARE_LIST_DIR); \
	for level in $(TILE) $(TOP); do \
	  test -s $(HANDOFF_DIR)/$$level/$$level.spares.tsv || { echo "no spare list of $$level in the hand-off"; exit 1; }; \
	  { echo "# Copied by make spare-lists-commit from the hand-off of make signoff run $$run"; \
	    cat $(HANDOFF_DIR)/$$level/$$level.spares.tsv; } > $(SPARE_LIST_DIR)/$$level.spares.tsv; \
	  echo "$(SPARE_LIST_DIR)/$$level.spares.tsv: $$(grep -vc '^#' $(SPARE_LIST_DIR)/$$level.spares.tsv) lines, run $$run"; \
	done
