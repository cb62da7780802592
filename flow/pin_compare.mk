# Outline and pins of both levels' abstracts against the lists of release 1.3

PIN_COMPARE_RELEASE := 1.3
PIN_COMPARE_DIR := build/pin_compare
pin_reference = eco/release-$(PIN_COMPARE_RELEASE).$(1).pins.tsv

# Abstracts under comparison
# The top's outline is an L, which only the OVERLAP shapes of its twin give, so the top is
# compared with its twin, whose pins must equal the abstract's.
PIN_COMPARE_TILE_LEF ?= $(TILE_LEF)
PIN_COMPARE_TOP_LEF ?= $(TOP_LEF)
PIN_COMPARE_TOP_TWIN ?= $(TOP_LEF_OVERLAP)
pin_compare_tile = python3 scripts/pin_list.py compare --lef $(1) --reference $(call pin_reference,$(TILE))
pin_compare_top = python3 scripts/pin_list.py compare --lef $(1) --twin $(2) --reference $(call pin_reference,$(TOP))

.PHONY: pin-compare pin-compare-faults pin-lists
pin-compare: $(PIN_COMPARE_TILE_LEF) $(PIN_COMPARE_TOP_LEF) $(PIN_COMPARE_TOP_TWIN)
	@mkdir -p $(PIN_COMPARE_DIR); status=0; \
	$(call pin_compare_tile,$(PIN_COMPARE_TILE_LEF)) > $(PIN_COMPARE_DIR)/$(TILE).rpt 2>&1 || status=1; \
	cat $(PIN_COMPARE_DIR)/$(TILE).rpt; \
	$(call pin_compare_top,$(PIN_COMPARE_TOP_LEF),$(PIN_COMPARE_TOP_TWIN)) > $(PIN_COMPARE_DIR)/$(TOP).rpt 2>&1 || status=1; \
	cat $(PIN_COMPARE_DIR)/$(TOP).rpt; \
	exit $$status

# Lists of a release, written from its hand-off
PIN_LIST_HANDOFF ?= $(HANDOFF_DIR)
PIN_LIST_RELEASE ?= $(PIN_COMPARE_RELEASE)
pin-lists:
	@python3 scripts/pin_list.py list --lef $(PIN_LIST_HANDOFF)/$(TILE)/$(TILE).lef --release $(PIN_LIST_RELEASE) \
	  --out eco/release-$(PIN_LIST_RELEASE).$(TILE).pins.tsv
	@python3 scripts/pin_list.py list --lef $(PIN_LIST_HANDOFF)/$(TOP)/$(TOP).lef --twin $(PIN_LIST_HANDOFF)/$(TOP)/$(TOP)_overlap.lef \
	  --release $(PIN_LIST_RELEASE) --out eco/release-$(PIN_LIST_RELEASE).$(TOP).pins.tsv

# The comparison on copies of the built abstracts with a fault put in, which it must fail
# Each must fail with its own difference, so that a fault is not passed off by another one.
PIN_COMPARE_FAULT_DIR := $(PIN_COMPARE_DIR)/faults
pin_compare_file = $(PIN_COMPARE_FAULT_DIR)/$(1).lef
define pin_compare_fault
$(2) > $(PIN_COMPARE_FAULT_DIR)/$(1).log 2>&1; \
if [ $$? -ne 0 ] && grep -q '^pin comparison: FAIL' $(PIN_COMPARE_FAULT_DIR)/$(1).log \
  && grep -q -F -- '$(3)' $(PIN_COMPARE_FAULT_DIR)/$(1).log; then \
  echo "$(1): fails as it must ($$(grep -m1 -F -- '$(3)' $(PIN_COMPARE_FAULT_DIR)/$(1).log | sed 's/^ *//' | cut -c1-120))"; \
  passed=$$((passed + 1)); \
else \
  echo "$(1): DID NOT FAIL with '$(3)'"; head -3 $(PIN_COMPARE_FAULT_DIR)/$(1).log; failed=$$((failed + 1)); \
fi;
endef

# Faults
# A track is 0.048 um on M4 and a row 0.270 um. A fault of the top is put into the abstract and its
# twin alike. The notch is raised by a row in the twin alone, and the twin with a pin's direction
# changed, beside the abstract as it is, must fail the twin's own check.
PIN_COMPARE_FAULTS := moved_pin:$(PIN_COMPARE_TILE_LEF) renamed_pin:$(PIN_COMPARE_TILE_LEF) taller:$(PIN_COMPARE_TILE_LEF) \
  unknown_statement:$(PIN_COMPARE_TILE_LEF) dropped_pin:$(PIN_COMPARE_TOP_LEF) dropped_pin_twin:$(PIN_COMPARE_TOP_TWIN) \
  direction:$(PIN_COMPARE_TOP_LEF) direction_twin:$(PIN_COMPARE_TOP_TWIN) notch:$(PIN_COMPARE_TOP_TWIN)

pin-compare-faults: $(PIN_COMPARE_TILE_LEF) $(PIN_COMPARE_TOP_LEF) $(PIN_COMPARE_TOP_TWIN)
	@rm -rf $(PIN_COMPARE_FAULT_DIR) && mkdir -p $(PIN_COMPARE_FAULT_DIR); passed=0; failed=0; \
	awk '/^  PIN w_act_valid$$/ {pin = 1} pin && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 + 0.048); \
	  $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0} /^  END w_act_valid$$/ {pin = 0} 1' \
	  $(PIN_COMPARE_TILE_LEF) > $(call pin_compare_file,moved_pin); \
	sed -e 's/^  PIN w_act_valid$$/  PIN w_act_valid_lost/' -e 's/^  END w_act_valid$$/  END w_act_valid_lost/' \
	  $(PIN_COMPARE_TILE_LEF) > $(call pin_compare_file,renamed_pin); \
	awk '$$1 == "SIZE" {$$4 = sprintf("%.3f", $$4 + 0.270); $$0 = "  " $$0} 1' $(PIN_COMPARE_TILE_LEF) > $(call pin_compare_file,taller); \
	sed '/^  PIN w_act_valid$$/,/^  END w_act_valid$$/s/^    USE SIGNAL ;$$/&\n    ANTENNAGATEAREA 0.050 ;/' \
	  $(PIN_COMPARE_TILE_LEF) > $(call pin_compare_file,unknown_statement); \
	for view in $(PIN_COMPARE_TOP_LEF):dropped_pin $(PIN_COMPARE_TOP_TWIN):dropped_pin_twin; do \
	  awk '/^  PIN m_axi_rvalid$$/ {skip = 1} !skip {print} /^  END m_axi_rvalid$$/ {skip = 0}' \
	    $${view%%:*} > $(call pin_compare_file,$${view#*:}); \
	done; \
	for view in $(PIN_COMPARE_TOP_LEF):direction $(PIN_COMPARE_TOP_TWIN):direction_twin; do \
	  sed '/^  PIN m_axi_rready$$/,/^  END m_axi_rready$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	    $${view%%:*} > $(call pin_compare_file,$${view#*:}); \
	done; \
	awk '$$1 == "LAYER" {overlap = ($$2 == "OVERLAP")} overlap && $$1 == "RECT" && $$2 > 0 \
	  {$$5 = sprintf("%.3f", $$5 + 0.270); $$0 = "     " $$0} 1' $(PIN_COMPARE_TOP_TWIN) > $(call pin_compare_file,notch); \
	for pair in $(PIN_COMPARE_FAULTS); do \
	  if cmp -s $${pair#*:} $(call pin_compare_file,$${pair%%:*}); then echo "$${pair%%:*}: not planted"; failed=$$((failed + 1)); fi; \
	done; \
	$(call pin_compare_fault,moved_pin,$(call pin_compare_tile,$(call pin_compare_file,moved_pin)),shapes of w_act_valid: moved by 0.000) \
	$(call pin_compare_fault,renamed_pin,$(call pin_compare_tile,$(call pin_compare_file,renamed_pin)),pin dropped: w_act_valid is) \
	$(call pin_compare_fault,taller,$(call pin_compare_tile,$(call pin_compare_file,taller)),outline: size) \
	$(call pin_compare_fault,unknown_statement,$(call pin_compare_tile,$(call pin_compare_file,unknown_statement)),not understood) \
	$(call pin_compare_fault,dropped_pin,$(call pin_compare_top,$(call pin_compare_file,dropped_pin),$(call pin_compare_file,dropped_pin_twin)),pin dropped: m_axi_rvalid is) \
	$(call pin_compare_fault,direction,$(call pin_compare_top,$(call pin_compare_file,direction),$(call pin_compare_file,direction_twin)),direction of m_axi_rready:) \
	$(call pin_compare_fault,notch,$(call pin_compare_top,$(PIN_COMPARE_TOP_LEF),$(call pin_compare_file,notch)),outline: OVERLAP) \
	$(call pin_compare_fault,twin_direction,$(call pin_compare_top,$(PIN_COMPARE_TOP_LEF),$(call pin_compare_file,direction_twin)),in 1 pin (first m_axi_rready)) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
