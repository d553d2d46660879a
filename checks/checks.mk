# Project checks

# Scan chains of the stitched layout
CHAINS_DB ?= $(FLOW_BUILD)/4_1_scan_stitch.odb
CHAINS_FILE ?= build/views/$(FLOW_BLOCK).scan_chains
SCAN_NETLIST ?= build/scan/$(FLOW_BLOCK).stitched.v
CHAINS_BAD := tests/cases/scan_bad

$(SCAN_NETLIST): $(CHAINS_DB) checks/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(CHAINS_DB) NETLIST_VERILOG=$@ $(call pnr_run,checks/write_netlist.tcl,$(@D)/write_netlist.log)

.PHONY: check-chains check-chains-bad chains-case
check-chains: $(SCAN_NETLIST) $(CHAINS_FILE)
	python3 checks/check_chains.py $(CHAINS_FILE) $(SCAN_NETLIST)

# The bad case must fail on each of its faults.
check-chains-bad:
	@mkdir -p build/scan
	@if python3 checks/check_chains.py $(CHAINS_BAD)/hdc_engine.scan_chains $(CHAINS_BAD)/hdc_engine.v \
	    > build/scan/check_chains_bad.log 2>&1; then \
	    echo "check-chains-bad: the bad case passed the check"; exit 1; \
	fi
	@grep "check_chains: FAIL" build/scan/check_chains_bad.log
	@for fault in "0 lockup latches from" "between two clk flops" "ends on the synchronizer first stage" \
	    "is also on chain" "is fed from" "but the path gives" "not by the clock of" "longer than the shortest" \
	    "is on no chain" "does not follow scan_en" "scan_out\[11\] is fed from" \
	    "but every SE follows scan_en without inversion"; do \
	    grep -q "$$fault" build/scan/check_chains_bad.log || { echo "check-chains-bad: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "check-chains-bad: the bad case failed on each of its faults, as it must"

chains-case:
	python3 $(CHAINS_BAD)/make_case.py

# Worst paths of the final layout
# OpenROAD's timer takes the final DEF and the parasitics of the last whole sign-off run, so that each slack is
# sign-off's own. The router's timer picks another reference register for the port budgets and differs by up to 8 ps.
PATHS_LAYOUT ?= $(FLOW_BUILD)/$(FLOW_BLOCK).final.def
PATHS_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
PATHS_DIR ?= build/paths
PATHS_OPENROAD := openroad -no_splash -threads 1 -exit
PATHS_REPORTS := $(foreach mode,func bist,$(PATHS_DIR)/$(mode).SS.setup.rpt) \
    $(foreach mode,func bist scan_shift scan_capture,$(PATHS_DIR)/$(mode).FF.hold.rpt)

# Time one mode at one corner: $(PATHS_DIR)/MODE.CORNER.CHECK.rpt
$(PATHS_DIR)/%.rpt: FORCE
	@mkdir -p $(@D)
	@set -- $(subst ., ,$*); \
	PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$2.spef PATHS_MODE=$$1 PATHS_CORNER=$$2 \
	    PATHS_CHECK=$$3 PATHS_REPORT=$@ $(PATHS_OPENROAD) checks/worst_paths.tcl > $(@:.rpt=.log) 2>&1; status=$$?; \
	grep "^worst_paths: .*\(FAIL\|worst slack\)" $(@:.rpt=.log) || echo "worst_paths: no result, see $(@:.rpt=.log)"; \
	[ $$status -eq 0 ] && grep -q "^worst_paths: .*worst slack" $(@:.rpt=.log)

.PHONY: worst-paths
worst-paths: $(PATHS_REPORTS)
