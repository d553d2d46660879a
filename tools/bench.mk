# Testbench runs in the simulator

BENCH_DIR := build/bench$(RELEASE_SUFFIX)
BENCH_SEED ?= 1
BENCH_THREADS := 2
BENCH_SIM := poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/cache

# Bench settings from the release's design.json
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_INC := $(shell python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')
BENCH_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["timescale"])')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# Kit cells that the RTL instantiates (clock gates, reset bypass, revision ties), read where they lie
BENCH_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
BENCH_CELLS ?= $(or $(wildcard $(SOURCE_DIR)tb/cells/*.v),$(BENCH_KIT_CELLS))

# Runs at other sizes: the workload and the full-width strip. Each limit keeps the margin of 72.1 over 72 in proportion.
BENCH_RUNS_P1 := "+test=workload +cpp_limit=144.2" "+test=full"
BENCH_RUNS_P3 := "+test=workload +cpp_limit=48.44" "+test=full"

# One run of a top with its plusargs: $(call bench_run,FILELIST,TOP,PLUSARGS)
bench_run = $(BENCH_SIM) -f $(1) --top $(2) --seed $(BENCH_SEED) $(3) +period_ns=$(BENCH_PERIOD)

# Run each plusargs entry and print its result: $(call bench_loop,FILELIST,RUNS,LOGDIR)
define bench_loop
	@mkdir -p $(3)
	@set -f; passed=0; failed=0; \
	for args in $(2); do \
	  name=$$(echo "$$args" | sed -E 's/.*test=([a-z0-9_]+).*/\1/'); \
	  log=$(3)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) -f $(1) --top $(BENCH_TOP) --seed $(BENCH_SEED) $$args +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  figure=$$(grep -h '^FIGURE' $$log | tr '\n' ' ' || true); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); printf 'bench: %-14s PASS %6.1f s %s\n' $$name $$seconds "$$figure"; \
	  else \
	    failed=$$((failed + 1)); printf 'bench: %-14s FAIL %6.1f s, see %s\n' $$name $$seconds $$log; \
	    grep -m 5 'ERROR\|BENCH FAIL\|error' $$log | sed 's/^/    /' || true; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-p1 bench-p3 bench-verilator

$(BENCH_DIR)/p2/files.f: $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' --timescale $(BENCH_TIMESCALE) $(BENCH_INC) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $@

# Copy the top with another default P, since the bench may not override it
$(BENCH_DIR)/p%/hdc_engine.v: $(SOURCE_DIR)rtl/hdc_engine.v
	@mkdir -p $(@D)
	sed -E 's/(parameter[[:space:]]+(integer[[:space:]]+)?P[[:space:]]*=[[:space:]]*)2\b/\1$*/' $< > $@
	grep -Eq 'parameter[[:space:]]+(integer[[:space:]]+)?P[[:space:]]*=[[:space:]]*$*\b' $@

$(BENCH_DIR)/p1/files.f $(BENCH_DIR)/p3/files.f: $(BENCH_DIR)/p%/files.f: $(BENCH_DIR)/p%/hdc_engine.v $(DESIGN_JSON)
	printf '%s\n' --timescale $(BENCH_TIMESCALE) $(BENCH_INC) $(BENCH_CELLS) \
	  $(patsubst $(SOURCE_DIR)rtl/hdc_engine.v,$(BENCH_DIR)/p$*/hdc_engine.v,$(BENCH_RTL)) $(BENCH_FILES) > $@

bench: $(BENCH_DIR)/p2/files.f
	$(call bench_loop,$<,$(shell python3 -c 'import json; print(" ".join(chr(34) + a + chr(34) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'),$(BENCH_DIR)/p2/logs)

bench-p1: $(BENCH_DIR)/p1/files.f
	$(call bench_loop,$<,$(BENCH_RUNS_P1),$(BENCH_DIR)/p1/logs)

bench-p3: $(BENCH_DIR)/p3/files.f
	$(call bench_loop,$<,$(BENCH_RUNS_P3),$(BENCH_DIR)/p3/logs)

# The same runs built as sign-off builds them, for their times
BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator

$(BENCH_VERILATOR_DIR)/bench: $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(wildcard $(SOURCE_DIR)tb/*.svh)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) \
	  --top-module $(BENCH_TOP) $(BENCH_INC) -j $(BENCH_THREADS) --Mdir $(BENCH_VERILATOR_DIR) \
	  -o bench $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_VERILATOR_DIR).build.log 2>&1

bench-verilator: $(BENCH_VERILATOR_DIR)/bench
	@mkdir -p $(BENCH_VERILATOR_DIR)/logs
	@set -f; failed=0; total=0; \
	for args in $(shell python3 -c 'import json; print(" ".join(chr(34) + a + chr(34) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); do \
	  name=$$(echo "$$args" | sed -E 's/.*test=([a-z0-9_]+).*/\1/'); \
	  log=$(BENCH_VERILATOR_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR_DIR)/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	  printf 'bench-verilator: %-14s %6.2f s %s\n' $$name $$seconds "$${result:-no result}"; \
	  echo "$$result" | grep -q '^BENCH PASS' || failed=$$((failed + 1)); \
	done; \
	echo "bench-verilator: $$total s in all, $$failed failed"; \
	[ $$failed -eq 0 ]
