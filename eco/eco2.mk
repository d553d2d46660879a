# Release 1.2: spare cells and a metal-programmable revision, as an ECO on the release 1.1 database

ECO2_DIR := $(ECO2_BUILD)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SYNTH_NETLIST := $(ECO2_DIR)/synth/$(TOP).synth.v

# Patched copy of the sources
# Release 1.1's patches apply first and release 1.2's after them, to a copy, so rtl/ and tb/ stay release 1.0's.
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SRC_STAMP := $(ECO2_DIR)/src.sha256

$(eval $(call content_stamp,$(ECO2_SRC_STAMP),$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_COPIED) eco/eco.mk eco/eco2.mk eco/design_json.py,))

$(ECO2_DESIGN): $(ECO2_SRC_STAMP)
	@echo "eco2: patching a copy of the sources in $(ECO2_SRC)"
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@

# The patched copy is synthesized by the project's recipe, in a make of release 1.2.
.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_DESIGN)
eco2-synth: eco2-src
	$(MAKE) --no-print-directory RELEASE=1.2 synth

# ECO layout
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_BASE_DB := $(ECO_LAYOUT)/11_final.odb
ECO2_BASE_DEF := $(ECO_LAYOUT)/$(FLOW_BLOCK).final.def
ECO2_PLAN := $(ECO2_LAYOUT)/eco2.plan.tcl
ECO2_SPARES := $(ECO2_LAYOUT)/eco2.spares.json
ECO2_ENV := FLOW_BUILD=$(ECO2_LAYOUT) ECO2_BASE_DB=$(ECO2_BASE_DB) ECO2_PLAN=$(ECO2_PLAN)
ECO2_THREADS ?= $(FLOW_ROUTE_THREADS)

# Plan the spare groups and the revision selects from the released layout
# The control units each get a group within their own area.
ECO2_UNITS := scheduler=u_scheduler ring=u_cfg_ring residual=u_residual_out tap=u_tap bist=u_mbist
ECO2_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
ECO2_PLAN_STAMP := $(ECO2_LAYOUT)/eco2.plan.sha256
$(eval $(call content_stamp,$(ECO2_PLAN_STAMP),$(ECO2_BASE_DEF) flow/lib/spare_plan.py,$(ECO2_UNITS)))
$(ECO2_PLAN_STAMP): | $(ECO_LAYOUT)/11_final.odb

$(ECO2_PLAN): $(ECO2_PLAN_STAMP)
	@mkdir -p $(ECO2_LAYOUT)/reports
	python3 flow/lib/spare_plan.py --def $(ECO2_BASE_DEF) --lef $(ECO2_LEFS) --units $(ECO2_UNITS) \
	    --tcl $@ --json $(ECO2_SPARES) --report $(ECO2_LAYOUT)/reports/eco2.plan.rpt

# Place, tie and route, then fill again and write the final database, layout and netlist
ECO2_STAGE_INPUTS := flow/lib/flow.tcl $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/timing.tcl $(FLOW_BLOCK_DIR)/eco2.tcl \
    $(wildcard constraints/*.sdc) $(FLOW_TOOL_HOOKS)
$(eval $(call content_stamp,$(ECO2_LAYOUT)/2_route.sha256,flow/lib/spare_patch.tcl $(ECO2_STAGE_INPUTS),$(PNR_VERSION) $(ECO2_THREADS)))
$(eval $(call content_stamp,$(ECO2_LAYOUT)/11_final.sha256,flow/lib/final.tcl $(ECO2_STAGE_INPUTS),$(PNR_VERSION)))

$(ECO2_LAYOUT)/1_spares.odb: $(ECO2_LAYOUT)/2_route.sha256 $(ECO2_PLAN) $(ECO2_BASE_DB)
	@mkdir -p $(ECO2_LAYOUT)/logs
	@echo "eco2: spare groups and revision selects on $(ECO2_BASE_DB)"
	$(ECO2_ENV) $(call pnr_run,flow/lib/spare_patch.tcl,$(ECO2_LAYOUT)/logs/1_spares.log,$(ECO2_THREADS))

# Route the new and changed nets in a scratch layout where every other net is special, then splice their wiring
# into the placed layout and read that back as the database
$(ECO2_LAYOUT)/2_route.odb: $(ECO2_LAYOUT)/1_spares.odb flow/lib/held_route.py flow/lib/held_route.tcl flow/lib/spare_import.tcl
	python3 flow/lib/held_route.py hold --def $(ECO2_LAYOUT)/1_spares.def --nets $(ECO2_LAYOUT)/reports/1_spares.route_nets.rpt \
	    --out $(ECO2_LAYOUT)/2_route.scratch.def
	$(ECO2_ENV) $(call pnr_run,flow/lib/held_route.tcl,$(ECO2_LAYOUT)/logs/2_route.log,$(ECO2_THREADS))
	python3 flow/lib/held_route.py splice --def $(ECO2_LAYOUT)/1_spares.def --routed $(ECO2_LAYOUT)/2_route.routed.def \
	    --nets $(ECO2_LAYOUT)/reports/1_spares.route_nets.rpt --out $(ECO2_LAYOUT)/2_route.spliced.def
	$(ECO2_ENV) $(call pnr_run,flow/lib/spare_import.tcl,$(ECO2_LAYOUT)/logs/2_import.log,$(ECO2_THREADS))

$(ECO2_LAYOUT)/11_final.odb: $(ECO2_LAYOUT)/11_final.sha256 $(ECO2_LAYOUT)/2_route.odb
	$(ECO2_ENV) FLOW_FINAL_FROM=2_route FLOW_FILL_PREFIX=FILLER_ECO2_ $(call pnr_run,flow/lib/final.tcl,$(ECO2_LAYOUT)/logs/11_final.log)

$(ECO2_LAYOUT)/$(FLOW_BLOCK).final.gds: $(ECO2_LAYOUT)/11_final.odb flow/lib/gds.py
	set -o pipefail; klayout -zz -rd stream_list=$(ECO2_LAYOUT)/$(FLOW_BLOCK).stream -r flow/lib/gds.py 2>&1 | \
	    tee $(ECO2_LAYOUT)/logs/gds.log
	test -s $@

.PHONY: eco2-plan eco2 eco2-final eco2-gds
eco2-plan: $(ECO2_PLAN)
eco2: $(ECO2_LAYOUT)/2_route.odb
eco2-final: $(ECO2_LAYOUT)/11_final.odb
eco2-gds: $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.gds

# List the changes against release 1.1, and write the sign-off's list of the cells that may change
# The list is committed with the configuration, so a layout that changes other cells fails the frozen check.
ECO2_CHANGES := $(ECO2_LAYOUT)/reports/eco2.changes.rpt
$(ECO2_CHANGES): $(ECO2_LAYOUT)/11_final.odb flow/lib/spare_changes.py
	python3 flow/lib/spare_changes.py --base $(ECO2_BASE_DEF) --eco $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.def \
	    --plan $(ECO2_SPARES) --report $@ --frozen $(ECO2_LAYOUT)/$(TOP)_eco2.frozen.toml

.PHONY: eco2-changes eco2-frozen eco2-picture
eco2-changes: $(ECO2_CHANGES)
eco2-frozen: $(ECO2_CHANGES)
	cp $(ECO2_LAYOUT)/$(TOP)_eco2.frozen.toml signoff/$(TOP)_eco2.frozen.toml

# Draw the ECO's layout with its spare groups and revision cells marked
$(PICTURE_BUILD)/eco2.png: $(ECO2_LAYOUT)/11_final.odb $(ECO2_SPARES) flow/lib/spare_picture.py flow/lib/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/spare_picture.py --def $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.def --plan $(ECO2_SPARES) \
	    --lef $(PICTURE_LEFS) --out $@

doc/images/eco2.png: $(PICTURE_BUILD)/eco2.png
	mkdir -p doc/images
	cp $< $@

eco2-picture: doc/images/eco2.png

# The chains traced from the ECO's database must be release 1.1's, because no new flop joins a chain.
ECO2_CHAINS_DIR := $(BUILD)/scan-1.2
.PHONY: check-chains-same check-chains-same-bad
check-chains-same: $(BUILD)/views$(RELEASE_SUFFIX)/$(TOP).scan_chains
	$(MAKE) --no-print-directory RELEASE=1.1 $(BUILD)/views-1.1/$(TOP).scan_chains
	@cmp $(BUILD)/views-1.1/$(TOP).scan_chains $< || \
	    { echo "check-chains-same: FAIL $< differs from release 1.1's"; exit 1; }
	@echo "check-chains-same: $< equals release 1.1's chain file"

# A chain file with two flops swapped must fail the comparison.
check-chains-same-bad: $(BUILD)/views$(RELEASE_SUFFIX)/$(TOP).scan_chains
	@mkdir -p $(ECO2_CHAINS_DIR)
	awk '/^flop / && ++seen == 2 { second = $$0; next } /^flop / && seen == 3 { print; print second; next } { print }' \
	    $< > $(ECO2_CHAINS_DIR)/swapped.scan_chains
	@if cmp -s $(BUILD)/views-1.1/$(TOP).scan_chains $(ECO2_CHAINS_DIR)/swapped.scan_chains; then \
	    echo "check-chains-same-bad: FAIL the swapped chain file equals release 1.1's"; exit 1; \
	fi
	@echo "check-chains-same-bad: the chain file with two flops swapped differs from release 1.1's, as it must"
