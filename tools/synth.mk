# Synthesis recipe

GATESYN := gatesyn
SYNTH_SDC ?= constraints/$(TOP)_flow.sdc
SYNTH_STAMP := $(SYNTH_DIR)/$(TOP).synth.sha256
SYNTH_SETTINGS := $(shell $(GATESYN) --version) $(FLOW_HOME)

$(eval $(call content_stamp,$(SYNTH_STAMP),$(DESIGN_JSON) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/synth.mk,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@echo "synth: $(TOP) at $(SYNTH_DIR)"
	set -o pipefail; $(GATESYN) tools/synth.tcl -out $(SYNTH_DIR) -top $(TOP) -sdc $(SYNTH_SDC) $(RTL) 2>&1 | tee $(SYNTH_DIR)/$(TOP).synth.log
	@cat $(SYNTH_DIR)/$(TOP).counts.rpt
