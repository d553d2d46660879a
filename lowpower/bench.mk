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

# Open the MAC array's gate in a copy of the RTL, once in every cycle and once while BIST runs: the checks must fail
# between strips on the first copy and while BIST runs on the second.
GATE_CHECKS_BAD_DIR = $(GATE_CHECKS_DIR)/bad
GATE_CHECKS_MAC_ENABLE := compute_busy || stage_valid != 2'd0 || stage_last != 5'd0 || acc_done

gate-checks-bad: $(GATE_CHECKS_FILES)
	@mkdir -p $(GATE_CHECKS_BAD_DIR)
	@grep -qF ".enable      ($(GATE_CHECKS_MAC_ENABLE))," $(SOURCE_DIR)rtl/conv_layer.v || \
	    { echo "gate-checks-bad: FAIL the MAC gate's enable was not found in $(SOURCE_DIR)rtl/conv_layer.v"; exit 1; }
	@for case in open bist; do \
	    if [ $$case = open ]; then enable="1'b1"; fault="mac_clk toggled between strips"; \
	    else enable="$(GATE_CHECKS_MAC_ENABLE) || bist_active"; fault="mac_clk toggled while BIST runs"; fi; \
	    mkdir -p $(GATE_CHECKS_BAD_DIR)/$$case; \
	    awk -v from=".enable      ($(GATE_CHECKS_MAC_ENABLE))," -v to=".enable      ($$enable)," \
	        '{ at = index($$0, from); if (at) $$0 = substr($$0, 1, at - 1) to substr($$0, at + length(from)); print }' \
	        $(SOURCE_DIR)rtl/conv_layer.v > $(GATE_CHECKS_BAD_DIR)/$$case/conv_layer.v; \
	    sed 's#^$(SOURCE_DIR)rtl/conv_layer.v$$#$(GATE_CHECKS_BAD_DIR)/'$$case'/conv_layer.v#' $< > $(GATE_CHECKS_BAD_DIR)/$$case/files.f; \
	    grep -qx '$(GATE_CHECKS_BAD_DIR)/'$$case'/conv_layer.v' $(GATE_CHECKS_BAD_DIR)/$$case/files.f || \
	        { echo "gate-checks-bad: FAIL the file list of the $$case copy does not take it"; exit 1; }; \
	    log=$(GATE_CHECKS_BAD_DIR)/$$case/bist_busy.log; \
	    $(call bench_run,$(GATE_CHECKS_BAD_DIR)/$$case/files.f,$(GATE_CHECKS_TOP),+test=bist_busy) > $$log 2>&1 || true; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "gate-checks-bad: FAIL the $$case copy passed, see $$log"; exit 1; \
	    fi; \
	    grep -q "$$fault" $$log || { echo "gate-checks-bad: FAIL no '$$fault' on the $$case copy, see $$log"; exit 1; }; \
	    echo "gate-checks-bad: the $$case copy failed with '$$fault', as it must"; \
	done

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
