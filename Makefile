# HDC engine build

SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := hdc_engine

# Machine paths, where the environment does not give them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

comma := ,

# Sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Synthesis outputs
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

# Content stamps
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that hash changes. A stage that
# depends on its stamp therefore redoes when the contents of its inputs change, and not when only their dates do.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ renewed"; fi
endef

.PHONY: FORCE synth test clean-synth signoff bump-sources
FORCE:

# Tool recipes and the layout flow
include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include flow/picture.mk
-include checks/checks.mk
-include checks/figures.mk
-include views/views.mk
-include views/row.mk
-include doc/docs.mk

synth: $(SYNTH_NETLIST)

# Continuous integration: the model, the function checks, the flow at full size to GDS, the project's own checks,
# and the sign-off command's early and layout checks on the flow's result
# The function checks run beside the flow, and the own, early and layout checks side by side on its result. Each
# step prints its time, and the output of each step is printed whole when it ends. The layout checks take the most
# jobs, because their twelve timing sessions and four slow-corner audits set the length of the whole.
CI_JOBS ?= 8
CI_LAYOUT_JOBS ?= 12
CI_STEPS ?= 5
CI_OUT := $(BUILD)/ci

.PHONY: test test-steps test-model test-function test-flow test-checks test-early test-layout test-routing

test:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_STEPS) --output-sync=target test-steps; \
	status=$$?; \
	echo "test: $$(( $$(date +%s) - start )) s in all"; \
	exit $$status

test-steps: test-model test-function test-flow test-checks test-early test-layout test-routing
	@echo "test: every step passed or is listed in signoff/pending"

# Run one step and print its time: $(call ci_step,NAME,COMMAND)
ci_step = @start=$$(date +%s); echo "test: $(1) started"; $(2); status=$$?; \
    echo "test: $(1) $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; \
    exit $$status

test-model:
	$(call ci_step,model,python3 model/test_model.py && python3 model/hdc_model.py tests/cases)

test-function:
	$(call ci_step,function,signoff run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	    -j $(CI_JOBS) --out $(CI_OUT)/function)

test-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory flow)

test-checks: test-flow
	$(call ci_step,checks,$(OWN_CHECKS_ENV) signoff/own_checks.sh $(OWN_CHECKS))

test-early: test-flow
	$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)/6_repair.def --out $(CI_OUT)/early)

# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, unrouted nets,
# router violations and negative slack fail here unless signoff/pending lists them. The routing check runs in a
# sign-off run of its own, because its tiles would otherwise wait behind the timing audits for job slots.
CI_LAYOUT_CHECKS := lock,sdc,constrained,exceptions,placement,macros,grid,antenna,slack
CI_ROUTING_JOBS ?= 4

test-layout: test-flow
	$(call ci_step,layout,signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) -j $(CI_LAYOUT_JOBS) --out $(CI_OUT)/layout)

test-routing: test-flow
	$(call ci_step,routing,signoff run $(SIGNOFF_CONFIG) --only routing -j $(CI_ROUTING_JOBS) --out $(CI_OUT)/routing)

clean-synth:
	rm -rf $(SYNTH_DIR)

# Bump sources of the power checks, from the final layout
BUMP_SOURCES := signoff/$(TOP).bumps.toml
BUMP_DEF ?= $(FLOW_BUILD)/$(FLOW_BLOCK).final.def

# The final stage writes the DEF beside its database.
$(BUMP_DEF): $(VIEWS_DB)

bump-sources: $(BUMP_DEF)
	tclsh signoff/bump_sources.tcl $(BUMP_DEF) $(BUMP_SOURCES)

# Sign-off
# make signoff builds everything from the sources and then runs each step below, also after a failure. The whole
# sign-off run judges IR at the BIST workload, which is the higher, and a second run measures the functional one.
SIGNOFF_THREADS ?= 2
SIGNOFF_DIR ?= build/signoff
OWN_CHECKS := bump-sources-check bump-sources-check-bad check-floorplan check-floorplan-bad check-chains \
    check-chains-bad scan-sim scan-sim-broken netsim netsim-bad netsim-capture netsim-capture-bad eq eq-bad \
    check-hold-area check-slvt-share check-figures-bad bench-p1 bench-p3
# The whole run also reads back the hand-off views, which CI does not build.
SIGNOFF_OWN_CHECKS := $(OWN_CHECKS) views-check views-check-bad
# The own checks judge the final layout and its netlist, where their defaults take an earlier stage.
OWN_CHECKS_ENV = OWN_CHECKS_LOGS=$(SIGNOFF_DIR)/checks FIGURES_LAYOUT=$(FLOW_BUILD)/$(FLOW_BLOCK).final.def \
    SCAN_NETLIST=$(FLOW_BUILD)/$(FLOW_BLOCK).final.v

signoff: $(SYNTH_NETLIST) $(VIEWS_GDS) views
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	echo "signoff: whole run of $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || failed=1; \
	echo "signoff: power and IR at the functional workload"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only power,ir -D workload=workload \
	    --out $(SIGNOFF_DIR)/$(TOP).workload || failed=1; \
	echo "signoff: the project's own checks"; \
	$(OWN_CHECKS_ENV) signoff/own_checks.sh $(SIGNOFF_OWN_CHECKS) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every step passed or is listed in signoff/pending"

# The committed bump sources must follow the final layout.
.PHONY: bump-sources-check bump-sources-check-bad
bump-sources-check: $(BUMP_DEF)
	@mkdir -p $(SIGNOFF_DIR)/bumps
	tclsh signoff/bump_sources.tcl $(BUMP_DEF) $(SIGNOFF_DIR)/bumps/$(TOP).bumps.toml
	@diff -q $(BUMP_SOURCES) $(SIGNOFF_DIR)/bumps/$(TOP).bumps.toml > /dev/null || \
	    { echo "bump-sources-check: FAIL $(BUMP_SOURCES) differs from the final layout's, run make bump-sources"; exit 1; }
	@echo "bump-sources-check: $(BUMP_SOURCES) follows $(BUMP_DEF)"

# A layout whose M9 straps are moved by half a pitch must fail the comparison.
bump-sources-check-bad: $(BUMP_DEF)
	@mkdir -p $(SIGNOFF_DIR)/bumps
	awk '/^SPECIALNETS/ { inside = 1 } inside && / M9 [0-9]+ \+ SHAPE STRIPE/ { $$(NF - 6) += 3125; $$(NF - 2) += 3125 } { print }' \
	    $(BUMP_DEF) > $(SIGNOFF_DIR)/bumps/moved.def
	tclsh signoff/bump_sources.tcl $(SIGNOFF_DIR)/bumps/moved.def $(SIGNOFF_DIR)/bumps/moved.toml
	@if diff -q $(BUMP_SOURCES) $(SIGNOFF_DIR)/bumps/moved.toml > /dev/null; then \
	    echo "bump-sources-check-bad: FAIL the moved straps gave the same sources"; exit 1; \
	fi
	@echo "bump-sources-check-bad: the moved straps gave other sources, as they must"
