# Reset bounds of the 1.6 GHz grade

# Read once, so that the file can be included and also named with -f
ifndef GRADE_BENCH_READ
GRADE_BENCH_READ := 1

GRADE_BOUNDS_PERIODS := 0.625 0.709
GRADE_BOUNDS_RUN := +test=resets +seed=5
GRADE_BOUNDS_DIR = $(BENCH_DIR)/bounds

.PHONY: grade-bounds

ifeq ($(RELEASE),2.0)
# Run the resets run at both clk periods, as it stands and narrowed by two edges. Narrowed, it must fail on the
# first-beat bounds after rst_n and after ring_rst_n, and on nothing else.
grade-bounds: $(BENCH_DIR)/p2/files.f
	@mkdir -p $(GRADE_BOUNDS_DIR)
	@failed=0; \
	for period in $(GRADE_BOUNDS_PERIODS); do \
	  for shift in 0 2; do \
	    log=$(GRADE_BOUNDS_DIR)/resets_$${period}_shift$${shift}.log; \
	    echo "grade-bounds: resets at $$period ns with +bound_shift=$$shift"; \
	    $(BENCH_SIM) -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) $(GRADE_BOUNDS_RUN) +period_ns=$$period \
	      +bound_shift=$$shift > $$log 2>&1 || true; \
	    bounds=$$(sed -nE 's/.*first beat after (rst_n|ring_rst_n), release 0,.* bounds ([0-9]+ to [0-9]+)$$/\1 \2/p' \
	      $$log | paste -sd ',' - | sed 's/,/, /g'); \
	    last=$$(tail -n 1 $$log); \
	    rst_error=$$(grep -c 'ERROR first beat after rst_n,.* outside ' $$log || true); \
	    ring_error=$$(grep -c 'ERROR first beat after ring_rst_n,.* outside ' $$log || true); \
	    other_error=$$(grep 'ERROR' $$log | grep -vc 'ERROR first beat after [a-z_]*,.* outside ' || true); \
	    if [ $$shift -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      echo "grade-bounds:   passed as it must, bounds $$bounds"; \
	    elif [ $$shift -ne 0 ] && [ "$$last" != "BENCH PASS" ] && [ $$rst_error -gt 0 ] && [ $$ring_error -gt 0 ] \
	         && [ $$other_error -eq 0 ]; then \
	      echo "grade-bounds:   failed as it must, bounds $$bounds, $$rst_error beats outside after rst_n and" \
	        "$$ring_error after ring_rst_n"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "grade-bounds:   UNEXPECTED: '$$last', bounds $$bounds, $$rst_error beats outside after rst_n and" \
	        "$$ring_error after ring_rst_n, $$other_error other errors, see $$log"; \
	      grep -m 5 'ERROR\|BENCH FAIL\|error' $$log | sed 's/^/    /' || true; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "grade-bounds: $$failed of 4 runs not as expected"; exit 1; fi; \
	echo "grade-bounds: all 4 runs as expected"
else
# The bench settings come from the grade's design description, so run again as release 2.0
grade-bounds: grade-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f grade/bench.mk RELEASE=2.0 grade-bounds
endif

endif
