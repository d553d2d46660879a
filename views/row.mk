# Engine row and clock latency figures for chip integration

# Clock latency and port timing of each corner, on the parasitics of the last whole sign-off run
LATENCY_SPEF_DIR ?= build/signoff/$(SIGNOFF_NAME)/parasitics

.PHONY: clock-latency engine-row
clock-latency: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/clock_latency_$(corner).txt)

$(VIEWS_DIR)/clock_latency_%.txt: $(VIEWS_DB) $(LATENCY_SPEF_DIR)/%.spef $(VIEWS_SCRIPTS) views/clock_latency.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: clock latency and port timing at $*"
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(LATENCY_SPEF_DIR)/$*.spef \
	    $(call pnr_run,views/clock_latency.tcl,$(VIEWS_DIR)/logs/latency_$*.log,$(VIEWS_THREADS))

# Pitch, neighbour wires and reserved M7 bands of the engine row
engine-row: $(VIEWS_DIR)/engine_row.txt

$(VIEWS_DIR)/engine_row.txt: $(VIEWS_DB) $(VIEWS_SCRIPTS) views/engine_row.tcl flow/hdc_engine/setup.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: engine row from $(VIEWS_DB)"
	$(VIEWS_ENV) $(call pnr_run,views/engine_row.tcl,$(VIEWS_DIR)/logs/engine_row.log,$(VIEWS_THREADS))

# FAIL bit table of the test access document, from the final layout
.PHONY: fail-bit-table
fail-bit-table: $(VIEWS_DB) $(VIEWS_SCRIPTS) views/mbist_macros.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: FAIL bit table of doc/test.rst from $(VIEWS_DB)"
	$(VIEWS_ENV) $(call pnr_run,views/mbist_macros.tcl,$(VIEWS_DIR)/logs/mbist_macros.log,$(VIEWS_THREADS))
