# Release 1.4: clock gate checks

# Read once, so that the file can be included and also named with -f
ifndef LP_BENCH_READ
LP_BENCH_READ := 1

.PHONY: gate-checks gate-checks-bad

ifeq ($(RELEASE),1.4)
GATE_CHECKS_TOP := clock_gating_tb
GATE_CHECKS_DIR = $(BENCH_DIR)/gates
GATE_CHECKS_FILES = $(GATE_CHECKS_DIR)/files.f
GATE_CHECKS_RUNS = $(shell python3 -c 'import json; print(" ".join(chr(34) + a + chr(34) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# The checks' top instantiates the bench, so it reads the bench's files and its own.
$(GATE_CHECKS_FILES): $(BENCH_DIR)/p2/files.f $(SOURCE_DIR)tb/$(GATE_CHECKS_TOP).sv
	@mkdir -p $(@D)
	cat $< > $@
	echo $(SOURCE_DIR)tb/$(GATE_CHECKS_TOP).sv >> $@

# Run every bench run under the gate checks
gate-checks: $(GATE_CHECKS_FILES)
	$(call gate_loop,$<,$(GATE_CHECKS_RUNS),$(GATE_CHECKS_DIR)/logs)

# Hold the MAC array's gate open in a copy of the RTL: the checks must fail between strips and while BIST runs.
GATE_CHECKS_BAD_DIR = $(GATE_CHECKS_DIR)/bad
gate-checks-bad: $(GATE_CHECKS_FILES)
	@mkdir -p $(GATE_CHECKS_BAD_DIR)
	sed 's/\.enable      (compute_busy || stage_valid != 2.d0 || stage_last != 5.d0 || acc_done),/.enable      (1'"'"'b1),/' \
	    $(SOURCE_DIR)rtl/conv_layer.v > $(GATE_CHECKS_BAD_DIR)/conv_layer.v
	@! cmp -s $(SOURCE_DIR)rtl/conv_layer.v $(GATE_CHECKS_BAD_DIR)/conv_layer.v || \
	    { echo "gate-checks-bad: the MAC gate's enable was not found in $(SOURCE_DIR)rtl/conv_layer.v"; exit 1; }
	sed 's#^$(SOURCE_DIR)rtl/conv_layer.v$$#$(GATE_CHECKS_BAD_DIR)/conv_layer.v#' $< > $(GATE_CHECKS_BAD_DIR)/files.f
	@grep -qx '$(GATE_CHECKS_BAD_DIR)/conv_layer.v' $(GATE_CHECKS_BAD_DIR)/files.f || \
	    { echo "gate-checks-bad: the file list does not take the copy"; exit 1; }
	@log=$(GATE_CHECKS_BAD_DIR)/bist_busy.log; \
	$(call bench_run,$(GATE_CHECKS_BAD_DIR)/files.f,$(GATE_CHECKS_TOP),+test=bist_busy) > $$log 2>&1 || true; \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "gate-checks-bad: FAIL the open MAC gate passed, see $$log"; exit 1; \
	fi; \
	for fault in "mac_clk toggled while BIST runs" "mac_clk toggled between strips"; do \
	    grep -q "$$fault" $$log || { echo "gate-checks-bad: no failure for '$$fault', see $$log"; exit 1; }; \
	done; \
	echo "gate-checks-bad: the open MAC gate failed while BIST runs and between strips, as it must"

# Run each plusargs entry under the checks' top: $(call gate_loop,FILELIST,RUNS,LOGDIR)
define gate_loop
	@mkdir -p $(3)
	@set -f; passed=0; failed=0; \
	for args in $(2); do \
	  name=$$(echo "$$args" | sed -E 's/.*test=([a-z0-9_]+).*/\1/'); \
	  log=$(3)/$$name.log; \
	  $(call bench_run,$(1),$(GATE_CHECKS_TOP),$$args) > $$log 2>&1 || true; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); printf 'gate-checks: %-14s PASS\n' $$name; \
	  else \
	    failed=$$((failed + 1)); printf 'gate-checks: %-14s FAIL, see %s\n' $$name $$log; \
	    grep -m 5 'ERROR\|BENCH FAIL\|error' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	echo "gate-checks: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
endef
else
# The bench settings come from the release's design description, so run again as release 1.4
gate-checks gate-checks-bad: lp-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f lowpower/bench.mk RELEASE=1.4 $@
endif

endif
