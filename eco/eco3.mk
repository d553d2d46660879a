# Release 1.3: a refused layer-3 weight word and revision 4, as a metal-only ECO on the release 1.2 spares

ECO3_DIR := $(ECO3_BUILD)
ECO3_SRC := $(ECO3_DIR)/src
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_SYNTH_NETLIST := $(ECO3_DIR)/synth/$(TOP).synth.v

# Patched copy of the sources
# Release 1.1's patches apply first, then release 1.2's and release 1.3's, to a copy, so rtl/ and tb/ stay release 1.0's.
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_SRC_STAMP := $(ECO3_DIR)/src.sha256

$(eval $(call content_stamp,$(ECO3_SRC_STAMP),$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO_COPIED) eco/eco.mk eco/eco3.mk eco/design_json.py,))

$(ECO3_DESIGN): $(ECO3_SRC_STAMP)
	@echo "eco3: patching a copy of the sources in $(ECO3_SRC)"
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/tests
	cp -r rtl tb model design.json $(ECO3_SRC)/
	cp -r tests/cases $(ECO3_SRC)/tests/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	    echo "eco3: applying $$patch"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO3_SRC)/design.json $(ECO3_SRC) > $@

# The patched copy is synthesized by the project's recipe, in a make of release 1.3.
.PHONY: eco3-src eco3-synth
eco3-src: $(ECO3_DESIGN)
eco3-synth: eco3-src
	$(MAKE) --no-print-directory RELEASE=1.3 synth

# ECO layout
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_BASE_DB := $(ECO2_LAYOUT)/11_final.odb
ECO3_BASE_DEF := $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.def
ECO3_BASE_NETLIST := $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.v
ECO3_PLAN := $(ECO3_LAYOUT)/eco3.plan.tcl
ECO3_PLAN_JSON := $(ECO3_LAYOUT)/eco3.plan.json
ECO3_ENV := FLOW_BUILD=$(ECO3_LAYOUT) ECO3_BASE_DB=$(ECO3_BASE_DB) ECO3_PLAN=$(ECO3_PLAN)
ECO3_THREADS ?= $(FLOW_ROUTE_THREADS)
ECO3_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Plan the change on the spares of the register ring's group and the grid groups beside it
# The set term is the fourth WDATA write of a word whose WADDR bits 9 and 8 are both set, with the ring reset
# released. The strobe's terms give the planner the word to look for among the layout's nets.
ECO3_REGISTER := u_cfg_ring.weight_refused
ECO3_AND := u_cfg_ring.waddr_reg[9] u_cfg_ring.waddr_reg[8]
ECO3_STROBE := ring_in_valid !ring_in_header u_cfg_ring.node_live u_cfg_ring.frame_open @released u_cfg_ring.frame_here \
    u_cfg_ring.frame_write !u_cfg_ring.frame_address[7] !u_cfg_ring.frame_address[6] !u_cfg_ring.frame_address[5] \
    !u_cfg_ring.frame_address[4] u_cfg_ring.frame_address[3] !u_cfg_ring.frame_address[2] !u_cfg_ring.frame_address[1] \
    u_cfg_ring.frame_address[0] u_cfg_ring.word_count[1] u_cfg_ring.word_count[0]
ECO3_PLAN_ARGS = --base $(ECO3_BASE_NETLIST) --patched $(ECO3_SYNTH_NETLIST) --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM \
    --def $(ECO3_BASE_DEF) --tech-lef $(ECO3_TECH_LEF) --lef $(ECO2_LEFS) --spares $(ECO2_SPARES) --unit ring \
    --register $(ECO3_REGISTER) --and $(foreach name,$(ECO3_AND),'$(name)') --strobe $(foreach term,$(ECO3_STROBE),'$(term)') \
    --reset u_ring_reset.u_bypass --revision 4 --fixed scan_en=0
ECO3_PLAN_STAMP := $(ECO3_LAYOUT)/eco3.plan.sha256
$(eval $(call content_stamp,$(ECO3_PLAN_STAMP),$(ECO3_BASE_DEF) $(ECO3_SYNTH_NETLIST) flow/lib/metal_plan.py flow/lib/def_wiring.py flow/lib/eco_netlist.py,$(ECO3_PLAN_ARGS)))
$(ECO3_PLAN_STAMP): | $(ECO2_LAYOUT)/11_final.odb eco3-synth

$(ECO3_PLAN): $(ECO3_PLAN_STAMP)
	@mkdir -p $(ECO3_LAYOUT)/reports
	python3 flow/lib/metal_plan.py $(ECO3_PLAN_ARGS) --json $(ECO3_PLAN_JSON) --tcl $@ --report $(ECO3_LAYOUT)/reports/eco3.plan.rpt

# Rewire the spares and the revision ties, cut back the pieces of wire to the pins that left their nets, route the new
# pins to their nets' kept wiring with every other wire held, and splice the new wiring into the layout
ECO3_STAGE_INPUTS := flow/lib/flow.tcl $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/timing.tcl $(FLOW_BLOCK_DIR)/eco3.tcl \
    $(wildcard constraints/*.sdc) $(FLOW_TOOL_HOOKS)
ECO3_BRANCH = python3 flow/lib/branch_route.py --plan $(ECO3_PLAN_JSON) --tech-lef $(ECO3_TECH_LEF)
$(eval $(call content_stamp,$(ECO3_LAYOUT)/2_route.sha256,flow/lib/metal_rewire.tcl flow/lib/metal_route.tcl \
    flow/lib/metal_import.tcl flow/lib/branch_route.py flow/lib/def_wiring.py $(FLOW_ROUTE_HOOKS) $(ECO3_STAGE_INPUTS),$(PNR_VERSION) $(ECO3_THREADS)))
$(eval $(call content_stamp,$(ECO3_LAYOUT)/11_final.sha256,flow/lib/metal_final.tcl $(ECO3_STAGE_INPUTS),$(PNR_VERSION)))

$(ECO3_LAYOUT)/1_rewire.odb: $(ECO3_LAYOUT)/2_route.sha256 $(ECO3_PLAN) $(ECO3_BASE_DB)
	@mkdir -p $(ECO3_LAYOUT)/logs
	@echo "eco3: rewire the spares and the revision ties on $(ECO3_BASE_DB)"
	$(ECO3_ENV) $(call pnr_run,flow/lib/metal_rewire.tcl,$(ECO3_LAYOUT)/logs/1_rewire.log,$(ECO3_THREADS))

$(ECO3_LAYOUT)/2_route.odb: $(ECO3_LAYOUT)/1_rewire.odb
	$(ECO3_BRANCH) cut --def $(ECO3_LAYOUT)/1_rewire.def --lef $(ECO2_LEFS) --out $(ECO3_LAYOUT)/2_route.cut.def \
	    --report $(ECO3_LAYOUT)/reports/2_route.cut.rpt
	$(ECO3_BRANCH) hold --def $(ECO3_LAYOUT)/2_route.cut.def --out $(ECO3_LAYOUT)/2_route.scratch.def
	$(ECO3_ENV) $(call pnr_run,flow/lib/metal_route.tcl,$(ECO3_LAYOUT)/logs/2_route.log,$(ECO3_THREADS))
	$(ECO3_BRANCH) splice --def $(ECO3_LAYOUT)/2_route.cut.def --lef $(ECO2_LEFS) --routed $(ECO3_LAYOUT)/2_route.routed.def \
	    --out $(ECO3_LAYOUT)/2_route.spliced.def --report $(ECO3_LAYOUT)/reports/2_route.branches.rpt
	$(ECO3_ENV) $(call pnr_run,flow/lib/metal_import.tcl,$(ECO3_LAYOUT)/logs/2_import.log,$(ECO3_THREADS))

$(ECO3_LAYOUT)/11_final.odb: $(ECO3_LAYOUT)/11_final.sha256 $(ECO3_LAYOUT)/2_route.odb
	$(ECO3_ENV) $(call pnr_run,flow/lib/metal_final.tcl,$(ECO3_LAYOUT)/logs/11_final.log)

$(ECO3_LAYOUT)/$(FLOW_BLOCK).final.gds: $(ECO3_LAYOUT)/11_final.odb flow/lib/gds.py
	set -o pipefail; klayout -zz -rd stream_list=$(ECO3_LAYOUT)/$(FLOW_BLOCK).stream -r flow/lib/gds.py 2>&1 | \
	    tee $(ECO3_LAYOUT)/logs/gds.log
	test -s $@

.PHONY: eco3-plan eco3 eco3-final eco3-gds
eco3-plan: $(ECO3_PLAN)
eco3: $(ECO3_LAYOUT)/2_route.odb
eco3-final: $(ECO3_LAYOUT)/11_final.odb
eco3-gds: $(ECO3_LAYOUT)/$(FLOW_BLOCK).final.gds

# Print what the ECO changed: the spares used, the ties of their unused inputs, the revision flips, and the nets
# changed and routed with the layers of their new wiring
ECO3_CHANGES := $(ECO3_LAYOUT)/reports/eco3.changes.rpt
$(ECO3_CHANGES): $(ECO3_LAYOUT)/11_final.odb
	{ cat $(ECO3_LAYOUT)/reports/eco3.plan.rpt; echo; echo "Wiring"; cat $(ECO3_LAYOUT)/reports/2_route.cut.rpt \
	    $(ECO3_LAYOUT)/reports/2_route.branches.rpt; } > $@

.PHONY: eco3-changes eco3-picture
eco3-changes: $(ECO3_CHANGES)
	cat $(ECO3_CHANGES)

# Draw the ECO's layout with the used spares and the flipped ties marked, and the area of the change
$(PICTURE_BUILD)/eco3.png: $(ECO3_LAYOUT)/11_final.odb $(ECO3_PLAN_JSON) flow/lib/metal_picture.py flow/lib/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/metal_picture.py --def $(ECO3_LAYOUT)/$(FLOW_BLOCK).final.def --plan $(ECO3_PLAN_JSON) \
	    --tech-lef $(ECO3_TECH_LEF) --lef $(PICTURE_LEFS) --out $@ --zoom $(PICTURE_BUILD)/eco3_zoom.png

doc/images/eco3.png: $(PICTURE_BUILD)/eco3.png
	mkdir -p doc/images
	cp $< $@
	cp $(PICTURE_BUILD)/eco3_zoom.png doc/images/eco3_zoom.png

eco3-picture: doc/images/eco3.png

# The chains traced from the ECO's database must be release 1.2's, because no flop changes.
ECO3_CHAINS_DIR := $(BUILD)/scan-1.3
.PHONY: check-chains-as-1.2 check-chains-as-1.2-bad
check-chains-as-1.2: $(BUILD)/views$(RELEASE_SUFFIX)/$(TOP).scan_chains
	$(MAKE) --no-print-directory RELEASE=1.2 $(BUILD)/views-1.2/$(TOP).scan_chains
	@cmp $(BUILD)/views-1.2/$(TOP).scan_chains $< || \
	    { echo "check-chains-as-1.2: FAIL $< differs from release 1.2's"; exit 1; }
	@echo "check-chains-as-1.2: $< equals release 1.2's chain file"

# A chain file with two flops swapped must fail the comparison.
check-chains-as-1.2-bad: $(BUILD)/views$(RELEASE_SUFFIX)/$(TOP).scan_chains
	@mkdir -p $(ECO3_CHAINS_DIR)
	awk '/^flop / && ++seen == 2 { second = $$0; next } /^flop / && seen == 3 { print; print second; next } { print }' \
	    $< > $(ECO3_CHAINS_DIR)/swapped.scan_chains
	@if cmp -s $(BUILD)/views-1.2/$(TOP).scan_chains $(ECO3_CHAINS_DIR)/swapped.scan_chains; then \
	    echo "check-chains-as-1.2-bad: FAIL the swapped chain file equals release 1.2's"; exit 1; \
	fi
	@echo "check-chains-as-1.2-bad: the chain file with two flops swapped differs from release 1.2's, as it must"

# Compare the masks of releases 1.2 and 1.3 layer by layer
# Only M1 to M4 and the vias between them may differ; a change on a base layer or above M4 fails.
ECO3_MASKS_DIR := $(BUILD)/masks-1.3
ECO3_MASK_LAYERS := M1 M2 M3 M4 V1 V2 V3 M1.PIN M2.PIN M3.PIN M4.PIN
ECO3_MASKS = python3 checks/compare_masks.py --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
    --allowed $(ECO3_MASK_LAYERS)
.PHONY: check-masks check-masks-bad
check-masks: $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.gds $(ECO3_LAYOUT)/$(FLOW_BLOCK).final.gds
	@mkdir -p $(ECO3_MASKS_DIR)
	$(ECO3_MASKS) --before $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.gds --after $(ECO3_LAYOUT)/$(FLOW_BLOCK).final.gds \
	    --report $(ECO3_MASKS_DIR)/masks.rpt

# A copy with one cell moved by a site and one M5 shape added must fail, naming the base layers and M5.
check-masks-bad: $(ECO3_LAYOUT)/$(FLOW_BLOCK).final.gds tests/cases/masks_bad/make_case.py
	@mkdir -p $(ECO3_MASKS_DIR)
	python3 tests/cases/masks_bad/make_case.py $< $(ECO3_MASKS_DIR)/moved.gds
	@if $(ECO3_MASKS) --before $(ECO2_LAYOUT)/$(FLOW_BLOCK).final.gds --after $(ECO3_MASKS_DIR)/moved.gds \
	    --report $(ECO3_MASKS_DIR)/moved.rpt > $(ECO3_MASKS_DIR)/moved.log 2>&1; then \
	    echo "check-masks-bad: FAIL the copy with a moved cell and an M5 shape passed"; exit 1; \
	fi
	@grep "FAIL layers outside.*M5" $(ECO3_MASKS_DIR)/moved.log || \
	    { echo "check-masks-bad: the failure does not name M5"; exit 1; }
	@grep -q "^compare_masks: GATE\|^compare_masks: V0" $(ECO3_MASKS_DIR)/moved.log || \
	    { echo "check-masks-bad: the moved cell's base layers are not listed"; exit 1; }
	@echo "check-masks-bad: the copy with a moved cell and an M5 shape failed, as it must"
