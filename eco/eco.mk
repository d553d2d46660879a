# Release 1.1: output ReLU and revision, as a functional ECO on the release 1.0 database

ECO_DIR := $(ECO_BUILD)
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).synth.v

# Patched copy of the sources
# The patches apply to a copy, so the release 1.0 sources stay as they are and make keeps rebuilding 1.0.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort design.json $(shell find rtl tb model tests/cases -type f 2>/dev/null))
ECO_SRC_STAMP := $(ECO_DIR)/src.sha256

$(eval $(call content_stamp,$(ECO_SRC_STAMP),$(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk eco/design_json.py,))

$(ECO_DESIGN): $(ECO_SRC_STAMP)
	@echo "eco: patching a copy of the sources in $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# The patched copy is synthesized by the project's recipe, in a make of release 1.1.
.PHONY: eco1-src eco1-synth eco1-plan eco1-patch eco1 eco1-final eco1-gds
eco1-src: $(ECO_DESIGN)
eco1-synth: eco1-src
	$(MAKE) --no-print-directory RELEASE=1.1 synth

# ECO layout
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_BASE_DB := $(FLOW_BUILD)/11_final.odb
ECO_BASE_NETLIST := $(FLOW_BUILD)/$(FLOW_BLOCK).final.v
ECO_BASE_CHAINS := $(FLOW_BUILD)/$(FLOW_BLOCK).scan_chains
ECO_PLAN := $(ECO_LAYOUT)/eco1.plan.tcl
ECO_ENV := FLOW_BUILD=$(ECO_LAYOUT) ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) ECO_PLAN=$(ECO_PLAN)
ECO_THREADS ?= $(FLOW_ROUTE_THREADS)

# Output registers clamped at their select, and registers taken as changed by name
# Every other new or changed register gets its whole input cone copied, cut only at register, port and macro
# outputs. The listed registers change only under one decode (a ring read of ID or QUANT3, a START, the IDCODE
# capture), which random words seldom open, so the planner would not see them change.
ECO_WHOLE_CONES := u_cfg_ring.ring_out_data[0]* u_cfg_ring.ring_out_data[1]* u_cfg_ring.ring_out_data[24]* \
    u_cfg_ring.hold_payload[90]* u_cfg_ring.out_relu_reg* u_tap.dr_shift[28]* u_tap.dr_shift[29]*

# Plan the patch from the released netlist and the patched one
ECO_PLAN_STAMP := $(ECO_LAYOUT)/eco1.plan.sha256
ECO_CLAMPED := u_residual_out.m_axis_tdata u_residual_out.spare_data
$(eval $(call content_stamp,$(ECO_PLAN_STAMP),$(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST) flow/lib/eco_plan.py flow/lib/eco_netlist.py,$(ECO_WHOLE_CONES) $(ECO_CLAMPED)))
$(ECO_PLAN_STAMP): | $(ECO_BASE_NETLIST) eco1-synth

$(ECO_PLAN): $(ECO_PLAN_STAMP)
	@mkdir -p $(ECO_LAYOUT)/reports
	python3 flow/lib/eco_plan.py --base $(ECO_BASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --fixed scan_en=0 --words 8192 \
	    $(foreach bus,$(ECO_CLAMPED),--clamp $(bus)) \
	    $(foreach register,$(ECO_WHOLE_CONES),--whole '$(register)') --tcl $@ --report $(ECO_LAYOUT)/reports/eco1.plan.rpt

# A plan that leaves out one clamp gate must fail the planner's own comparison. The comparison cannot see a change
# that only a rare decode opens, which is why such registers are named above and equivalence is the final proof.
.PHONY: eco1-plan-bad
eco1-plan-bad: $(ECO_PLAN)
	@mkdir -p $(ECO_LAYOUT)/bad
	@if python3 flow/lib/eco_plan.py --base $(ECO_BASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM --fixed scan_en=0 --words 8192 \
	    $(foreach bus,$(ECO_CLAMPED),--clamp $(bus)) $(foreach register,$(ECO_WHOLE_CONES),--whole '$(register)') \
	    --leave-out 1 --tcl $(ECO_LAYOUT)/bad/eco1.plan.tcl --report $(ECO_LAYOUT)/bad/eco1.plan.rpt \
	    > $(ECO_LAYOUT)/bad.log 2>&1; then \
	    echo "eco1-plan-bad: the plan with a clamp gate left out passed the comparison"; exit 1; \
	fi
	@grep 'differs from the patched netlist' $(ECO_LAYOUT)/bad.log
	@echo "eco1-plan-bad: the plan with a clamp gate left out failed the comparison, as it must"

# Stages, each redone when its script, settings or the stage before it change
ECO_STAGE_INPUTS := flow/lib/flow.tcl $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/timing.tcl $(FLOW_BLOCK_DIR)/eco1.tcl \
    $(wildcard constraints/*.sdc) $(FLOW_TOOL_HOOKS)
$(eval $(call content_stamp,$(ECO_LAYOUT)/2_route.sha256,flow/lib/eco_patch.tcl $(ECO_STAGE_INPUTS),$(PNR_VERSION) $(ECO_THREADS)))
$(eval $(call content_stamp,$(ECO_LAYOUT)/3_repair.sha256,flow/lib/eco.tcl $(FLOW_BLOCK_DIR)/eco.tcl $(ECO_STAGE_INPUTS),$(PNR_VERSION) $(ECO_THREADS) $(ECO_SETUP_MARGIN)))
$(eval $(call content_stamp,$(ECO_LAYOUT)/11_final.sha256,flow/lib/final.tcl $(ECO_STAGE_INPUTS),$(PNR_VERSION)))

# Patch, place, stitch and route the touched nets
$(ECO_LAYOUT)/2_route.odb: $(ECO_LAYOUT)/2_route.sha256 $(ECO_PLAN) $(ECO_BASE_DB)
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "eco: patching $(ECO_BASE_DB)"
	$(ECO_ENV) $(call pnr_run,flow/lib/eco_patch.tcl,$(ECO_LAYOUT)/logs/2_route.log,$(ECO_THREADS))

# Repair on the routed parasitics in the functional mode, then hold in each scan mode, and route again
# The functional round aims above zero slack. The released layout's worst slack in the flow's timing is 27.6 ps, so
# the aim reaches only paths that the ECO has slowed, and it keeps the margin that sign-off found in release 1.0.
ECO_SETUP_MARGIN := 20
$(ECO_LAYOUT)/3_repair.odb: $(ECO_LAYOUT)/3_repair.sha256 $(ECO_LAYOUT)/2_route.odb
	$(ECO_ENV) FLOW_ECO_STAGE=3_repair FLOW_ECO_FROM=2_route FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    $(call pnr_run,flow/lib/eco.tcl,$(ECO_LAYOUT)/logs/3_repair.log,$(ECO_THREADS))
$(ECO_LAYOUT)/4_repair_shift.odb: $(ECO_LAYOUT)/3_repair.odb
	$(ECO_ENV) FLOW_ECO_STAGE=4_repair_shift FLOW_ECO_FROM=3_repair FLOW_ECO_MODE=scan_shift \
	    $(call pnr_run,flow/lib/eco.tcl,$(ECO_LAYOUT)/logs/4_repair_shift.log,$(ECO_THREADS))
$(ECO_LAYOUT)/5_repair_capture.odb: $(ECO_LAYOUT)/4_repair_shift.odb
	$(ECO_ENV) FLOW_ECO_STAGE=5_repair_capture FLOW_ECO_FROM=4_repair_shift FLOW_ECO_MODE=scan_capture \
	    $(call pnr_run,flow/lib/eco.tcl,$(ECO_LAYOUT)/logs/5_repair_capture.log,$(ECO_THREADS))

# Fill again, and write the final database, layout and netlist under the release 1.0 names
$(ECO_LAYOUT)/11_final.odb: $(ECO_LAYOUT)/11_final.sha256 $(ECO_LAYOUT)/5_repair_capture.odb
	$(ECO_ENV) FLOW_FINAL_FROM=5_repair_capture FLOW_FILL_PREFIX=FILLER_ECO1_ $(call pnr_run,flow/lib/final.tcl,$(ECO_LAYOUT)/logs/11_final.log)

$(ECO_LAYOUT)/$(FLOW_BLOCK).final.gds: $(ECO_LAYOUT)/11_final.odb flow/lib/gds.py
	set -o pipefail; klayout -zz -rd stream_list=$(ECO_LAYOUT)/$(FLOW_BLOCK).stream -r flow/lib/gds.py 2>&1 | \
	    tee $(ECO_LAYOUT)/logs/gds.log
	test -s $@

eco1-plan: $(ECO_PLAN)
eco1-patch: $(ECO_LAYOUT)/2_route.odb
eco1: $(ECO_LAYOUT)/5_repair_capture.odb
eco1-final: $(ECO_LAYOUT)/11_final.odb
eco1-gds: $(ECO_LAYOUT)/$(FLOW_BLOCK).final.gds

# List the changes against release 1.0, and write the sign-off's list of the cells that may change
# The list is committed with the configuration, so a layout that changes other cells fails the frozen check.
ECO_CHANGES := $(ECO_LAYOUT)/reports/eco1.changes.rpt
$(ECO_CHANGES): $(ECO_LAYOUT)/11_final.odb flow/lib/eco_changes.py
	python3 flow/lib/eco_changes.py --base $(FLOW_BUILD)/$(FLOW_BLOCK).final.def --eco $(ECO_LAYOUT)/$(FLOW_BLOCK).final.def \
	    --netlist $(ECO_LAYOUT)/$(FLOW_BLOCK).final.v --report $@ --frozen $(ECO_LAYOUT)/$(TOP)_eco1.frozen.toml

.PHONY: eco1-changes eco1-frozen eco1-picture
eco1-changes: $(ECO_CHANGES)
eco1-frozen: $(ECO_CHANGES)
	cp $(ECO_LAYOUT)/$(TOP)_eco1.frozen.toml signoff/$(TOP)_eco1.frozen.toml

# Draw the ECO's layout with its changed cells marked
$(PICTURE_BUILD)/eco1.png: $(ECO_CHANGES) flow/lib/eco_picture.py flow/lib/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/eco_picture.py --def $(ECO_LAYOUT)/$(FLOW_BLOCK).final.def \
	    --base $(FLOW_BUILD)/$(FLOW_BLOCK).final.def --changes $(ECO_CHANGES) --lef $(PICTURE_LEFS) --out $@

doc/images/eco1.png: $(PICTURE_BUILD)/eco1.png
	mkdir -p doc/images
	cp $< $@

eco1-picture: doc/images/eco1.png
