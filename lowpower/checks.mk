# Release 1.4: functional power bound

.PHONY: check-power-func check-power-func-bad

# The functional target is judged on the sign-off command's power run at the functional workload, which make
# signoff-1.4 writes beside the whole run. The report is read but never built here.
POWER_FUNC_MAX_MW := 52.0
POWER_FUNC_REPORT ?= $(SIGNOFF_DIR)/$(SIGNOFF_NAME).workload/report.json
POWER_FUNC_DIR ?= $(BUILD)/power-bound$(RELEASE_SUFFIX)
POWER_FUNC_CHECK = python3 checks/power_bound.py --max-mw $(POWER_FUNC_MAX_MW) --workload test=workload

check-power-func:
	$(POWER_FUNC_CHECK) --report $(POWER_FUNC_REPORT)

# Copies of the report without the figure, and with it 0.01 mW over the bound, must each fail with their own message.
check-power-func-bad:
	@mkdir -p $(POWER_FUNC_DIR)
	@test -s $(POWER_FUNC_REPORT) || { echo "check-power-func-bad: FAIL $(POWER_FUNC_REPORT) is missing"; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_FUNC_REPORT) $(POWER_FUNC_DIR)/missing.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = float(sys.argv[3]); \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_FUNC_REPORT) $(POWER_FUNC_DIR)/over.json \
	    $$(echo "$(POWER_FUNC_MAX_MW) + 0.01" | bc)
	@for case in missing:"gives no power_mw figure" over:"is over $(POWER_FUNC_MAX_MW)"; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    if $(POWER_FUNC_CHECK) --report $(POWER_FUNC_DIR)/$$name.json > $(POWER_FUNC_DIR)/$$name.log 2>&1; then \
	        echo "check-power-func-bad: FAIL the $$name copy passed"; exit 1; \
	    fi; \
	    grep -q "power_bound: FAIL.*$$message" $(POWER_FUNC_DIR)/$$name.log || \
	        { echo "check-power-func-bad: FAIL no '$$message' for the $$name copy"; exit 1; }; \
	done
	@echo "check-power-func-bad: the copy without the figure and the one over the bound failed, as they must"

# Clock gate report
# Each gate's output slew and the gating checks at its enable, one corner a session, on the routed report's
# parasitics of the final layout
.PHONY: gate-report
gate-report: $(FLOW_BUILD)/11_final.odb
	@test -s $(FLOW_BUILD)/11_final.func.spef || $(MAKE) --no-print-directory RELEASE=$(RELEASE) route-report
	for corner in slow fast; do \
	    FLOW_REPORT_CORNER=$$corner $(call pnr_run,flow/lib/gate_report.tcl,$(FLOW_BUILD)/logs/gate_report.$$corner.log); \
	done
	@cat $(FLOW_BUILD)/reports/11_final.func.slow.gates.rpt | tail -n 1
	@cat $(FLOW_BUILD)/reports/11_final.func.fast.gates.rpt | tail -n 1

# Power estimate of the placed layout
# The activity file is the one that a sign-off power run leaves in its activity folder, for the workload and layout
# named, for example build/signoff/hdc_engine_lp.workload/activity/activity.tcl.
.PHONY: place-power
place-power: $(FLOW_BUILD)/6_repair.odb
	@test -s "$(POWER_ACTIVITY)" || { echo "place-power: POWER_ACTIVITY names no activity file"; exit 1; }
	FLOW_POWER_MODE=$(or $(POWER_MODE),func) FLOW_POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    $(call pnr_run,flow/lib/power_estimate.tcl,$(FLOW_BUILD)/logs/power_estimate.log)

# Worst clock gating checks of the final layout, on the last whole sign-off run's parasitics as make worst-paths does
.PHONY: gate-paths
GATE_PATHS_REPORTS = $(PATHS_DIR)/func.SS.gating_setup.rpt $(PATHS_DIR)/func.FF.gating_hold.rpt

gate-paths:
	@mkdir -p $(PATHS_DIR)
	@status=0; \
	for report in $(GATE_PATHS_REPORTS); do \
	    set -- $$(basename $$report .rpt | tr '.' ' '); \
	    corner=$$2; check=$${3#gating_}; \
	    $(if $(RELEASE_SUFFIX),FLOW_BUILD=$(PATHS_DIR) )PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$corner.spef \
	        PATHS_MODE=$$1 PATHS_CORNER=$$corner PATHS_CHECK=$$check PATHS_TO='*u_icg' PATHS_REPORT=$$report \
	        $(PATHS_OPENROAD) checks/worst_paths.tcl > $${report%.rpt}.log 2>&1 || status=1; \
	    grep "^worst_paths: .*\(FAIL\|worst slack\)" $${report%.rpt}.log || { echo "gate-paths: no result, see $${report%.rpt}.log"; status=1; }; \
	done; \
	exit $$status
