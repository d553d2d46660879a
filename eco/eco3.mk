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
