# Project checks

# Scan chains of the stitched layout
CHAINS_DB ?= $(FLOW_BUILD)/4_1_scan_stitch.odb
CHAINS_FILE ?= build/views$(RELEASE_SUFFIX)/$(FLOW_BLOCK).scan_chains
SCAN_NETLIST ?= build/scan/$(FLOW_BLOCK).stitched.v
CHAINS_BAD := $(SOURCE_DIR)tests/cases/scan_bad
CHAINS_LOGS := build/scan$(RELEASE_SUFFIX)

# Write the netlist of the stitch stage
# The ECO has no such stage and names no database here, so its own final netlist is read and never written over.
ifneq ($(CHAINS_DB),)
$(SCAN_NETLIST): $(CHAINS_DB) checks/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(CHAINS_DB) NETLIST_VERILOG=$@ $(call pnr_run,checks/write_netlist.tcl,$(@D)/write_netlist.log)
endif

.PHONY: check-chains check-chains-bad chains-case
check-chains: $(SCAN_NETLIST) $(CHAINS_FILE)
	python3 checks/check_chains.py $(CHAINS_FILE) $(SCAN_NETLIST)

# The bad case must fail on each of its faults.
check-chains-bad:
	@mkdir -p $(CHAINS_LOGS)
	@if python3 checks/check_chains.py $(CHAINS_BAD)/hdc_engine.scan_chains $(CHAINS_BAD)/hdc_engine.v \
	    > $(CHAINS_LOGS)/check_chains_bad.log 2>&1; then \
	    echo "check-chains-bad: the bad case passed the check"; exit 1; \
	fi
	@grep "check_chains: FAIL" $(CHAINS_LOGS)/check_chains_bad.log
	@for fault in "0 lockup latches from" "between two clk flops" "ends on the synchronizer first stage" \
	    "is also on chain" "is fed from" "but the path gives" "not by the clock of" "longer than the shortest" \
	    "is on no chain" "does not follow scan_en" "scan_out\[11\] is fed from" \
	    "but every SE follows scan_en without inversion" "spare flop spare_g000_flop1/SI is fed from"; do \
	    grep -q "$$fault" $(CHAINS_LOGS)/check_chains_bad.log || { echo "check-chains-bad: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "check-chains-bad: the bad case failed on each of its faults, as it must"

chains-case:
	python3 $(CHAINS_BAD)/make_case.py

# Worst paths of the final layout
# OpenROAD's timer takes the final DEF and the parasitics of the last whole sign-off run, so that each slack is
# sign-off's own. The router's timer picks another reference register for the port budgets and differs by up to 8 ps.
PATHS_LAYOUT ?= $(FLOW_BUILD)/$(FLOW_BLOCK).final.def
PATHS_SPEF_DIR ?= build/signoff/$(SIGNOFF_NAME)/parasitics
PATHS_DIR ?= build/paths$(RELEASE_SUFFIX)
PATHS_OPENROAD := openroad -no_splash -threads 1 -exit
PATHS_REPORTS := $(foreach mode,func bist,$(PATHS_DIR)/$(mode).SS.setup.rpt) \
    $(foreach mode,func bist scan_shift scan_capture,$(PATHS_DIR)/$(mode).FF.hold.rpt)

# Time one mode at one corner: $(PATHS_DIR)/MODE.CORNER.CHECK.rpt
$(PATHS_DIR)/%.rpt: FORCE
	@mkdir -p $(@D)
	@set -- $(subst ., ,$*); \
	$(if $(RELEASE_SUFFIX),FLOW_BUILD=$(PATHS_DIR) )PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$2.spef PATHS_MODE=$$1 PATHS_CORNER=$$2 \
	    PATHS_CHECK=$$3 PATHS_REPORT=$@ $(PATHS_OPENROAD) checks/worst_paths.tcl > $(@:.rpt=.log) 2>&1; status=$$?; \
	grep "^worst_paths: .*\(FAIL\|worst slack\)" $(@:.rpt=.log) || echo "worst_paths: no result, see $(@:.rpt=.log)"; \
	[ $$status -eq 0 ] && grep -q "^worst_paths: .*worst slack" $(@:.rpt=.log)

.PHONY: worst-paths
worst-paths: $(PATHS_REPORTS)

# Floorplan check of a final layout
# The ECO has no placed stage, so its final layout is checked, without the fill cells that the final stage adds,
# because the check's utilization band is that of the placed cells. The bad case must still fail on each of its faults.
FLOORPLAN_FINAL_LAYOUT ?= $(LAYOUT_DIR)/$(FLOW_BLOCK).final.def
FLOORPLAN_FINAL_DIR := build/floorplan$(RELEASE_SUFFIX)
FLOORPLAN_BAD := $(SOURCE_DIR)tests/cases/floorplan_bad/hdc_engine.def
FLOORPLAN_OPENROAD := openroad -no_splash -threads 2 -exit

# Copy a layout without its fill cells: $(call floorplan_unfilled,DEF,COPY)
floorplan_unfilled = awk 'NR == FNR { if (/^COMPONENTS [0-9]+ ;/) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
      else if (inside && $$1 == "-" && $$3 ~ /^FILLER/) fillers++; next } \
    /^COMPONENTS [0-9]+ ;/ { inside = 1; print "COMPONENTS", $$2 - fillers, ";"; next } \
    /^END COMPONENTS/ { inside = 0 } \
    inside && $$1 == "-" && $$3 ~ /^FILLER/ { next } \
    { print }' $(1) $(1) > $(2)

.PHONY: check-floorplan-final check-floorplan-final-bad
check-floorplan-final: $(FLOORPLAN_FINAL_LAYOUT)
	@mkdir -p $(FLOORPLAN_FINAL_DIR)
	$(call floorplan_unfilled,$(FLOORPLAN_FINAL_LAYOUT),$(FLOORPLAN_FINAL_DIR)/unfilled.def)
	FLOW_BUILD=$(FLOORPLAN_FINAL_DIR) FLOORPLAN_DEF=$(FLOORPLAN_FINAL_DIR)/unfilled.def $(FLOORPLAN_OPENROAD) \
	    checks/check_floorplan.tcl

check-floorplan-final-bad:
	@mkdir -p $(FLOORPLAN_FINAL_DIR)
	$(call floorplan_unfilled,$(FLOORPLAN_BAD),$(FLOORPLAN_FINAL_DIR)/bad.def)
	@if FLOW_BUILD=$(FLOORPLAN_FINAL_DIR) FLOORPLAN_DEF=$(FLOORPLAN_FINAL_DIR)/bad.def $(FLOORPLAN_OPENROAD) \
	    checks/check_floorplan.tcl > $(FLOORPLAN_FINAL_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-final-bad: the bad case passed the check"; exit 1; \
	fi
	@grep "check_floorplan: FAIL" $(FLOORPLAN_FINAL_DIR)/check_floorplan_bad.log
	@for fault in "is MX, not one of R0 MY" "lies in the channel blockage" "s_axis_tvalid is on the east side" "has no tap within"; do \
	    grep -q "$$fault" $(FLOORPLAN_FINAL_DIR)/check_floorplan_bad.log || \
	        { echo "check-floorplan-final-bad: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-final-bad: the bad case failed on each of its faults, as it must"
