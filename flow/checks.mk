# Netlist checks: scan shift through every chain, and control outputs known after a reset from X

CHECK_DIR ?= build/checks
TILE_CHECK_NETLIST ?= $(TILE_DIR)/final.v
TOP_CHECK_NETLIST ?= $(TOP_DIR)/final.v

# The top is placed on the routed tile's views, so its checks take the routed tile's netlist.
TOP_CHECK_TILE_NETLIST ?= $(TILE_DIR)/final.v
TOP_CHECK_MODELS := $(foreach macro,$(TOP_MACROS),--model rtl/models/$(macro).sv)
CHECK_ENV = SIM="$(SIM)" THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

# Netlists come with their stage's database
$(TILE_DIR)/place.v: $(TILE_DIR)/place.odb
	@test -f $@
$(TILE_DIR)/final.v: $(TILE_DIR)/final.odb
	@test -f $@
$(TOP_DIR)/place.v: $(TOP_DIR)/place.odb
	@test -f $@
$(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
	@test -f $@

.PHONY: tile-scan-check top-scan-check tile-xcheck top-xcheck
tile-scan-check: $(TILE_CHECK_NETLIST)
	@$(CHECK_ENV) scripts/scan_shift.py --top $(TILE) --netlist $(TILE_CHECK_NETLIST) \
	  --bench tb/scan/scan_chain_checker.sv --bench tb/scan/tile_scan_tb.sv --bench-top tile_scan_tb \
	  --out $(CHECK_DIR)/$(TILE).scan

top-scan-check: $(TOP_CHECK_NETLIST) $(TOP_CHECK_TILE_NETLIST)
	@$(CHECK_ENV) scripts/scan_shift.py --top $(TOP) --netlist $(TOP_CHECK_NETLIST) \
	  --netlist $(TOP_CHECK_TILE_NETLIST) $(TOP_CHECK_MODELS) \
	  --bench tb/scan/scan_chain_checker.sv --bench tb/scan/top_scan_tb.sv --bench-top top_scan_tb \
	  --out $(CHECK_DIR)/$(TOP).scan

tile-xcheck: $(TILE_CHECK_NETLIST)
	@$(CHECK_ENV) scripts/xcheck.py --top $(TILE) --netlist $(TILE_CHECK_NETLIST) \
	  --bench tb/xcheck/tile_xcheck_tb.sv --bench-top tile_xcheck_tb --out $(CHECK_DIR)/$(TILE).xcheck

top-xcheck: $(TOP_CHECK_NETLIST) $(TOP_CHECK_TILE_NETLIST)
	@$(CHECK_ENV) scripts/xcheck.py --top $(TOP) --netlist $(TOP_CHECK_NETLIST) \
	  --netlist $(TOP_CHECK_TILE_NETLIST) $(TOP_CHECK_MODELS) \
	  --bench tb/xcheck/top_xcheck_tb.sv --bench-top top_xcheck_tb --out $(CHECK_DIR)/$(TOP).xcheck

# The tile's scan check on a netlist whose first spare flop has its scan enable on w_scan_en, so
# that it is neither on the chain nor idle; the check must fail and name it
SCAN_FAULT_DIR := $(CHECK_DIR)/faults
.PHONY: scan-check-faults
scan-check-faults: $(TILE_CHECK_NETLIST)
	@mkdir -p $(SCAN_FAULT_DIR)
	@sed '0,/\.SE(spare_g00_low)/s//.SE(w_scan_en)/' $(TILE_CHECK_NETLIST) > $(SCAN_FAULT_DIR)/$(TILE).spare_enable.v
	@if cmp -s $(TILE_CHECK_NETLIST) $(SCAN_FAULT_DIR)/$(TILE).spare_enable.v; then \
	  echo "scan check, spare flop on the scan enable: fault not planted"; echo "0 passed, 1 failed"; exit 1; \
	fi
	@$(CHECK_ENV) scripts/scan_shift.py --top $(TILE) --netlist $(SCAN_FAULT_DIR)/$(TILE).spare_enable.v \
	  --bench tb/scan/scan_chain_checker.sv --bench tb/scan/tile_scan_tb.sv --bench-top tile_scan_tb \
	  --out $(SCAN_FAULT_DIR)/$(TILE).spare_enable > $(SCAN_FAULT_DIR)/$(TILE).spare_enable.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "FAIL: 1 scan flops on no chain: spare_g00_sdfhx1_0" $(SCAN_FAULT_DIR)/$(TILE).spare_enable.log; then \
	  echo "scan check, spare flop on the scan enable: fails as it must ($$(grep -m1 '^FAIL' $(SCAN_FAULT_DIR)/$(TILE).spare_enable.log))"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "scan check, spare flop on the scan enable: DID NOT FAIL"; tail -5 $(SCAN_FAULT_DIR)/$(TILE).spare_enable.log; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi
