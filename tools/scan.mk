# Scan shift simulation

SCAN_BUILD := build/scan$(RELEASE_SUFFIX)
SCAN_NETLIST ?= $(SCAN_BUILD)/$(TOP).stitched.v
SCAN_CHAINS ?= build/views$(RELEASE_SUFFIX)/$(TOP).scan_chains
SCAN_SEED ?= 1
SCAN_THREADS := 2
SCAN_SIM := poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(SCAN_BUILD)/cache
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := $(SOURCE_DIR)tb/models/fakeram_256x64.v $(SOURCE_DIR)tb/models/fakeram_256x128.v

# Copy the kit's RVT models as LVT and SLVT, since only RVT ships
# Every primitive goes into one file read first, because the simulator needs a primitive defined before its first
# unnamed instance, and the kit's files define theirs behind the cells that use them.
$(SCAN_BUILD)/cells/models.f:
	@mkdir -p $(@D)
	@awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' \
	  $(SCAN_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v > $(@D)/primitives.v
	@echo $(@D)/primitives.v > $@.new
	@for model in $(SCAN_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(SCAN_KIT_MODELS)/empty.v; do \
	  for vt in R L SL; do \
	    copy=$(@D)/$${vt}_$$(basename $$model); \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@
	@echo "scan: $$(wc -l < $@) cell model files in $(@D), $$(grep -c '^primitive' $(@D)/primitives.v) primitives"

# Run the shift through a netlist: $(call scan_run,NETLIST,LOG[,CHAIN_FILE])
scan_run = $(SCAN_SIM) -f $(SCAN_BUILD)/cells/models.f $(SCAN_MACRO_MODELS) $(1) $(SOURCE_DIR)tb/scan_shift_tb.sv \
  --timescale 1ns/1ps -nospecify --top scan_shift_tb --seed $(SCAN_SEED) +chains=$(or $(3),$(SCAN_CHAINS)) > $(2) 2>&1

# Judge a shift log: $(call scan_verdict,LOG)
# The macro models report a read of an unwritten word once per macro. Shift drives random data into the macro inputs
# while scan_en opens their clock gates, so these reports are counted and set aside, and every other error fails.
scan_verdict = misuse=$$(grep -c "which was never written" $(1)); \
  others=$$(grep "^ERROR" $(1) | grep -vc "which was never written\|macro read of an unwritten word"); \
  grep "^scan_shift: \(SCAN_CFG\|all\|.*bits wrong\)" $(1); \
  echo "scan: $$misuse macro reads of unwritten words set aside, $$others other errors"; \
  grep -q "^SCAN PASS" $(1) && [ $$others -eq 0 ]

.PHONY: scan-sim scan-sim-broken
scan-sim: $(SCAN_BUILD)/cells/models.f $(SCAN_NETLIST) $(SCAN_CHAINS)
	@echo "scan: shifting through $(SCAN_NETLIST), log in $(SCAN_BUILD)/scan_sim.log"
	-$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/scan_sim.log)
	@$(call scan_verdict,$(SCAN_BUILD)/scan_sim.log) && echo "scan: PASS" || { echo "scan: FAIL"; exit 1; }

# A netlist copy with two neighbours' shift inputs swapped must fail.
scan-sim-broken: $(SCAN_BUILD)/cells/models.f $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 $(SOURCE_DIR)tests/cases/scan_bad/break_netlist.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_BUILD)/$(TOP).broken.v
	@echo "scan: shifting through $(SCAN_BUILD)/$(TOP).broken.v, log in $(SCAN_BUILD)/scan_sim_broken.log"
	-$(call scan_run,$(SCAN_BUILD)/$(TOP).broken.v,$(SCAN_BUILD)/scan_sim_broken.log)
	@if $(call scan_verdict,$(SCAN_BUILD)/scan_sim_broken.log); then \
	  echo "scan: the broken chain passed the shift"; exit 1; \
	fi
	@grep -m 3 "scan_out is" $(SCAN_BUILD)/scan_sim_broken.log
	@echo "scan: the broken chain failed the shift, as it must"

# A chain file whose setup writes BYPASS in place of SCAN_CFG must fail too, because the shift follows its setup.
	sed 's/^setup tap_write register SCAN_CFG ir_code 0xA /setup tap_write register SCAN_CFG ir_code 0xF /' \
	  $(SCAN_CHAINS) > $(SCAN_BUILD)/$(TOP).bad_setup.scan_chains
	@grep -q "^setup tap_write .* ir_code 0xF " $(SCAN_BUILD)/$(TOP).bad_setup.scan_chains || \
	  { echo "scan: no setup tap_write line to change in $(SCAN_CHAINS)"; exit 1; }
	@echo "scan: shifting with $(SCAN_BUILD)/$(TOP).bad_setup.scan_chains, log in $(SCAN_BUILD)/scan_sim_bad_setup.log"
	-$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/scan_sim_bad_setup.log,$(SCAN_BUILD)/$(TOP).bad_setup.scan_chains)
	@if $(call scan_verdict,$(SCAN_BUILD)/scan_sim_bad_setup.log); then \
	  echo "scan: the wrong setup passed the shift"; exit 1; \
	fi
	@grep -m 1 "SCAN_CFG reads" $(SCAN_BUILD)/scan_sim_bad_setup.log
	@echo "scan: the wrong setup failed the shift, as it must"
