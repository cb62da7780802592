# core_clk arrival at the top's registers by branch of its tree, at SS and FF

SKEW_BRANCHES_DIR ?= $(LAYOUT_CHECK_DIR)
SKEW_BRANCHES_DEF ?= $(TOP_LAYOUT_DEF)
SKEW_BRANCHES_SDC ?= constraints/$(TOP).func.sdc

.PHONY: skew-branches
skew-branches: $(FLAT_INPUTS) $(SKEW_BRANCHES_DEF)
	@mkdir -p $(SKEW_BRANCHES_DIR); status=0; \
	for corner in ss ff; do \
	  env $(FLAT_ENV) FLAT_CORNERS=$$corner FLAT_MODE=func FLAT_SDC=$(SKEW_BRANCHES_SDC) \
	    SKEW_BRANCHES_DEF=$(SKEW_BRANCHES_DEF) $(TIMER) scripts/skew_branches.tcl \
	    > $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.log 2>&1 || status=1; \
	  sed -n '/^skew branches at/,$$p' $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.log | grep -v -E '^(Warning|\[WARNING)' \
	    > $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt; \
	  grep -q '^skew branches: FAIL' $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt \
	    || grep '^skew branches: FAIL' $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.log \
	    >> $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt; \
	  if ! grep -q "^skew branches $$corner: complete" $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt; then \
	    grep -q '^skew branches: FAIL' $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt \
	      || echo "skew branches: FAIL (no result at $$corner)" >> $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt; \
	    tail -5 $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.log; \
	    status=1; \
	  fi; \
	  echo "$(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt: $$(tail -1 $(SKEW_BRANCHES_DIR)/skew_branches.$$corner.rpt)"; \
	done; \
	exit $$status
