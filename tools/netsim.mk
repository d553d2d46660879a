# Netlist simulations in the simulator

NETSIM_DIR := build/netsim$(RELEASE_SUFFIX)
NETSIM_NETLIST ?= $(EQ_LAST)
NETSIM_THREADS := 3
NETSIM_SIM := poppy sim -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --cache $(NETSIM_DIR)/cache

# Bench files and the BIST runs from design.json
NETSIM_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
NETSIM_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
NETSIM_MACRO_MODELS := $(filter $(SOURCE_DIR)tb/models/%,$(NETSIM_BENCH_FILES))
NETSIM_BIST_FAULT := $(shell python3 -c 'import json; print(next(a for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if "test=bist_fault" in a))')
NETSIM_BIST_CLEAN := $(filter-out +sram_fault=%,$(NETSIM_BIST_FAULT))

# Kit cell models
# Only RVT models ship, so the LVT and SLVT cells get renamed copies of them. The primitives they share keep their names.
NETSIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_RVT = $(sort $(wildcard $(NETSIM_KIT)/asap7sc7p5t_*_RVT_*.v))
NETSIM_CELLS := $(NETSIM_DIR)/cells/cells.f

$(NETSIM_CELLS): tools/netsim.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@test -n "$(NETSIM_RVT)" || { echo "netsim: no RVT cell models under $(NETSIM_KIT)"; exit 1; }
	@for model in $(NETSIM_RVT); do \
	  echo $$model >> $@; \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done
	@echo "netsim: $$(grep -c . $@) cell model files in $(@D)"

# List the files of one simulation: $(call netsim_list,LIST,NETLIST,BENCH)
define netsim_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' --timescale 1ns/1ps -I$(SOURCE_DIR)tb > $(1)
	@cat $(NETSIM_CELLS) >> $(1)
	@printf '%s\n' $(2) $(NETSIM_MACRO_MODELS) $(3) >> $(1)
endef

# Run one simulation, true when it passes: $(call netsim_run,NAME,LIST,TOP,PLUSARGS,PASS_LINE,LOG)
netsim_run = start=$$(date +%s.%N); \
  $(NETSIM_SIM) -f $(2) --top $(3) $(4) > $(6) 2>&1; status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(6))" = "$(5)" ]; then \
    printf 'netsim: %-24s PASS %6.1f s\n' $(1) $$seconds; true; \
  else \
    printf 'netsim: %-24s FAIL %6.1f s, exit %s, see %s\n' $(1) $$seconds $$status $(6); \
    grep -m 4 'ERROR\|FAIL\|rror' $(6) | cut -c1-200 | sed 's/^/    /'; false; \
  fi

NETSIM_TAG = $(basename $(notdir $(NETSIM_NETLIST)))
NETSIM_LOGS = $(NETSIM_DIR)/$(NETSIM_TAG)

.PHONY: netsim netsim-bist netsim-xcheck netsim-bad netsim-netlist

# The netlist must exist. Synthesis and layout are left to their own targets, and a stage's netlist is written here.
netsim-netlist: $(filter $(EQ_DIR)/%,$(NETSIM_NETLIST))
	@test -f $(NETSIM_NETLIST) || { echo "netsim: no netlist at $(NETSIM_NETLIST)"; exit 1; }

# BIST from the TAP with one faulty macro and with none, on the netlist
netsim-bist: $(NETSIM_CELLS) netsim-netlist
	@echo "netsim: BIST runs on $(NETSIM_NETLIST)"
	$(call netsim_list,$(NETSIM_LOGS)/bench.f,$(NETSIM_NETLIST),$(SOURCE_DIR)tb/$(NETSIM_BENCH_TOP).sv)
	@set -f; failed=0; \
	$(call netsim_run,bist_fault,$(NETSIM_LOGS)/bench.f,$(NETSIM_BENCH_TOP),$(NETSIM_BIST_FAULT),BENCH PASS,$(NETSIM_LOGS)/bist_fault.log) || failed=1; \
	$(call netsim_run,bist_clean,$(NETSIM_LOGS)/bench.f,$(NETSIM_BENCH_TOP),$(NETSIM_BIST_CLEAN),BENCH PASS,$(NETSIM_LOGS)/bist_clean.log) || failed=1; \
	grep -h 'FAIL bit read back' $(NETSIM_LOGS)/bist_fault.log $(NETSIM_LOGS)/bist_clean.log | sed 's/^/    /'; \
	exit $$failed

# No control output unknown after each reset, from X
netsim-xcheck: $(NETSIM_CELLS) netsim-netlist
	@echo "netsim: reset X check on $(NETSIM_NETLIST)"
	$(call netsim_list,$(NETSIM_LOGS)/xcheck_reset.f,$(NETSIM_NETLIST),$(SOURCE_DIR)tb/xcheck_reset_tb.sv)
	@failed=0; \
	$(call netsim_run,xcheck_reset_alone,$(NETSIM_LOGS)/xcheck_reset.f,xcheck_reset_tb,,XCHECK PASS,$(NETSIM_LOGS)/xcheck_reset_alone.log) || failed=1; \
	$(call netsim_run,xcheck_reset_together,$(NETSIM_LOGS)/xcheck_reset.f,xcheck_reset_tb,+together,XCHECK PASS,$(NETSIM_LOGS)/xcheck_reset_together.log) || failed=1; \
	exit $$failed

netsim: netsim-bist netsim-xcheck

# Faulty netlist copies, each of which must fail
# The first holds the FAIL bit of input ring slot 0 at 1, so a clean BIST reads bit 3 set. The second leaves
# m_axis_tvalid undriven.
NETSIM_BAD := $(NETSIM_DIR)/bad

$(NETSIM_BAD)/fail_bit.v: netsim-netlist
	@mkdir -p $(@D)
	@awk -v target='u_in_ring.slot[0].u_collar.bist_fail' \
	  '$$1 ~ /_ASAP7_75t_/ && index($$2, target) { armed = 1 } \
	   armed && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b1)"); armed = 0; placed = 1 } \
	   { print } END { exit !placed }' $(NETSIM_NETLIST) > $@

$(NETSIM_BAD)/undriven.v: netsim-netlist
	@mkdir -p $(@D)
	@sed -E -e 's/\(m_axis_tvalid\)/(netsim_cut_m_axis_tvalid)/g' -e '/^\s*assign m_axis_tvalid\b/d' \
	  -e 's/^(\s*output m_axis_tvalid;)/\1\n  wire netsim_cut_m_axis_tvalid;/' $(NETSIM_NETLIST) > $@
	@test $$(grep -c 'netsim_cut_m_axis_tvalid' $@) -ge 2 || { echo "netsim: m_axis_tvalid was not cut"; rm $@; exit 1; }

netsim-bad: $(NETSIM_CELLS) $(NETSIM_BAD)/fail_bit.v $(NETSIM_BAD)/undriven.v
	@echo "netsim: faulty copies of $(NETSIM_NETLIST)"
	$(call netsim_list,$(NETSIM_BAD)/fail_bit.f,$(NETSIM_BAD)/fail_bit.v,$(SOURCE_DIR)tb/$(NETSIM_BENCH_TOP).sv)
	$(call netsim_list,$(NETSIM_BAD)/undriven.f,$(NETSIM_BAD)/undriven.v,$(SOURCE_DIR)tb/xcheck_reset_tb.sv)
	@if $(call netsim_run,bist_clean_fail_bit,$(NETSIM_BAD)/fail_bit.f,$(NETSIM_BENCH_TOP),$(NETSIM_BIST_CLEAN),BENCH PASS,$(NETSIM_BAD)/bist_clean.log); then \
	  echo "netsim-bad: BIST passed with a FAIL bit held at 1"; exit 1; fi
	@grep -q 'FAIL bit 3 is 1, expected 0' $(NETSIM_BAD)/bist_clean.log || { echo "netsim-bad: BIST did not flag bit 3"; exit 1; }
	@if $(call netsim_run,xcheck_reset_undriven,$(NETSIM_BAD)/undriven.f,xcheck_reset_tb,,XCHECK PASS,$(NETSIM_BAD)/xcheck_reset.log); then \
	  echo "netsim-bad: the X check passed with m_axis_tvalid undriven"; exit 1; fi
	@grep -q 'm_axis_tvalid is' $(NETSIM_BAD)/xcheck_reset.log || { echo "netsim-bad: the X check did not name m_axis_tvalid"; exit 1; }
	@echo "netsim-bad: both faulty copies failed, as they must"

# Capture from a loaded state on the stitched netlist
# The macro models report a read of a word never written, which the random shift data makes on purpose, so that
# message alone is let through here. Every other error fails the run.
NETSIM_SCAN_NETLIST ?= $(EQ_LAST)
NETSIM_CHAINS ?= build/views$(RELEASE_SUFFIX)/$(TOP).scan_chains
NETSIM_LOAD_READS := macro read of an unwritten word

netsim_capture = start=$$(date +%s.%N); \
  $(NETSIM_SIM) -f $(2) --top xcheck_capture_tb +chains=$(NETSIM_CHAINS) > $(3) 2>&1; status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  others=$$(grep '^ERROR: ' $(3) | grep -vc '$(NETSIM_LOAD_READS)'); \
  loads=$$(grep -c '^ERROR: .*$(NETSIM_LOAD_READS)' $(3)); \
  if [ $$status -le 1 ] && [ $$others -eq 0 ] && [ "$$(tail -n 1 $(3))" = "XCHECK PASS" ]; then \
    printf 'netsim: %-24s PASS %6.1f s, %s unwritten-word reads while loading\n' $(1) $$seconds $$loads; true; \
  else \
    printf 'netsim: %-24s FAIL %6.1f s, exit %s, see %s\n' $(1) $$seconds $$status $(3); \
    grep '^xcheck_capture: .* is [xz]\|^ERROR: ' $(3) | grep -v '$(NETSIM_LOAD_READS)' | head -n 4 | cut -c1-200 | sed 's/^/    /'; false; \
  fi

.PHONY: netsim-capture netsim-capture-bad netsim-scan-netlist

netsim-scan-netlist: $(filter $(EQ_DIR)/%,$(NETSIM_SCAN_NETLIST)) $(NETSIM_CHAINS)
	@test -f $(NETSIM_SCAN_NETLIST) || { echo "netsim: no stitched netlist at $(NETSIM_SCAN_NETLIST)"; exit 1; }
	@test -f $(NETSIM_CHAINS) || { echo "netsim: no chain file at $(NETSIM_CHAINS)"; exit 1; }

netsim-capture: $(NETSIM_CELLS) netsim-scan-netlist
	@echo "netsim: capture X check on $(NETSIM_SCAN_NETLIST) with $(NETSIM_CHAINS)"
	$(call netsim_list,$(NETSIM_DIR)/capture/capture.f,$(NETSIM_SCAN_NETLIST),$(SOURCE_DIR)tb/xcheck_capture_tb.sv)
	@$(call netsim_capture,xcheck_capture,$(NETSIM_DIR)/capture/capture.f,$(NETSIM_DIR)/capture/xcheck_capture.log)
	@grep -h 'captured values unknown' $(NETSIM_DIR)/capture/xcheck_capture.log | sed 's/^/    /'

# A copy in which four crossbar registers take macro read data without the test mode mask must fail
$(NETSIM_BAD)/capture.v: netsim-scan-netlist
	@mkdir -p $(@D)
	@awk 'NR == FNR { \
	       if ($$1 ~ /^fakeram_/ && match($$0, /\.rd_out\(\{[^,}]+/) && sources < 4) \
	         read_net[++sources] = substr($$0, RSTART + 9, RLENGTH - 9); \
	       next } \
	     $$1 ~ /_ASAP7_75t_/ && $$2 ~ /crossbar_word\[0\]\$$/ && placed < sources { armed = 1 } \
	     armed && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" read_net[++placed] ")"); armed = 0 } \
	     { print } END { exit placed < 4 }' $(NETSIM_SCAN_NETLIST) $(NETSIM_SCAN_NETLIST) > $@

netsim-capture-bad: $(NETSIM_CELLS) $(NETSIM_BAD)/capture.v
	@echo "netsim: capture X check on a faulty copy of $(NETSIM_SCAN_NETLIST)"
	$(call netsim_list,$(NETSIM_BAD)/capture.f,$(NETSIM_BAD)/capture.v,$(SOURCE_DIR)tb/xcheck_capture_tb.sv)
	@if $(call netsim_capture,xcheck_capture_unmasked,$(NETSIM_BAD)/capture.f,$(NETSIM_BAD)/xcheck_capture.log); then \
	  echo "netsim-capture-bad: the capture check passed with unmasked read data"; exit 1; fi
	@grep -q 'crossbar_word\[0\].* is x' $(NETSIM_BAD)/xcheck_capture.log || \
	  { echo "netsim-capture-bad: no unknown crossbar register reported"; exit 1; }
	@echo "netsim-capture-bad: the unmasked copy failed, as it must"
