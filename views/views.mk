# Hand-off views

VIEWS_DIR := build/views
VIEWS_DB ?= $(FLOW_BUILD)/11_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/$(FLOW_BLOCK).final.gds
VIEWS_THREADS := 2
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func bist scan_shift scan_capture
VIEWS_SCRIPTS := views/views.tcl
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_DIR)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .spef .gds .scan_chains _interface.rst) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

.PHONY: views clean-views
views: $(VIEWS)
	@echo "views: $(words $(VIEWS)) views in $(VIEWS_DIR)"

# Abstract, netlist and parasitics from one session
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef &: $(VIEWS_DB) $(VIEWS_SCRIPTS) views/abstract.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: abstract, netlist and parasitics from $(VIEWS_DB)"
	$(VIEWS_ENV) $(call pnr_run,views/abstract.tcl,$(VIEWS_DIR)/logs/abstract.log,$(VIEWS_THREADS))

# Constraints of each mode, resolved on the final layout
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DB) $(VIEWS_SCRIPTS) views/mode_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: constraints of mode $*"
	$(VIEWS_ENV) VIEWS_MODE=$* $(call pnr_run,views/mode_sdc.tcl,$(VIEWS_DIR)/logs/sdc_$*.log,$(VIEWS_THREADS))

# Timing model of each corner, each in a session of its own
# With several corners loaded, every model would take the slow corner's clock-to-output.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP).spef $(VIEWS_SCRIPTS) views/timing_model.tcl
	@echo "views: timing model at $*"
	$(VIEWS_ENV) VIEWS_CORNER=$* $(call pnr_run,views/timing_model.tcl,$(VIEWS_DIR)/logs/model_$*.log,$(VIEWS_THREADS))

# Layout, scan chains and the test register description
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Scan chains traced through the final layout's connections
$(VIEWS_DIR)/$(TOP).scan_chains: $(VIEWS_DB) $(VIEWS_SCRIPTS) views/scan_chains.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: scan chains traced from $(VIEWS_DB)"
	$(VIEWS_ENV) $(call pnr_run,views/scan_chains.tcl,$(VIEWS_DIR)/logs/scan_chains.log,$(VIEWS_THREADS))

$(VIEWS_DIR)/$(TOP)_interface.rst: doc/interface.rst
	@mkdir -p $(@D)
	cp $< $@

clean-views:
	rm -rf $(VIEWS_DIR)
