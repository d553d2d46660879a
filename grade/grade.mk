# Release 2.0: the 1.6 GHz grade, built from synthesis on release 1.3's sources

GRADE_DIR := $(GRADE_BUILD)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD_NS := 0.625

# Patched copy of the sources
# Releases 1.1, 1.2 and 1.3 patch a copy in turn, and the grade's own patches follow, so rtl/, tb/ and the release
# patches stay as they are.
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SRC_STAMP := $(GRADE_DIR)/src.sha256

$(eval $(call content_stamp,$(GRADE_SRC_STAMP),$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES) $(ECO_COPIED) eco/eco.mk grade/grade.mk eco/design_json.py grade/design_json.py,$(GRADE_PERIOD_NS)))

$(GRADE_DESIGN): $(GRADE_SRC_STAMP)
	@echo "grade: patching a copy of the sources in $(GRADE_SRC)"
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb model design.json $(GRADE_SRC)/
	cp -r tests/cases $(GRADE_SRC)/tests/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES); do \
	    echo "grade: applying $$patch"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(GRADE_SRC)/design.json $(GRADE_SRC) > $(GRADE_DIR)/design.copy.json
	python3 grade/design_json.py $(GRADE_DIR)/design.copy.json $(GRADE_PERIOD_NS) > $@

# The grade is synthesized and laid out in a make of release 2.0, which reads the copy as it starts.
.PHONY: grade-src grade-synth grade-place grade-route grade-flow
grade-src: $(GRADE_DESIGN)
grade-synth: grade-src
	$(MAKE) --no-print-directory RELEASE=2.0 synth
grade-place: grade-synth
	$(MAKE) --no-print-directory RELEASE=2.0 place
grade-route: grade-synth
	$(MAKE) --no-print-directory RELEASE=2.0 route
grade-flow: grade-synth
	$(MAKE) --no-print-directory RELEASE=2.0 flow

# Layout picture of the grade's final layout, drawn as release 1.0's
ifeq ($(RELEASE),2.0)
.PHONY: grade-picture
doc/images/layout_1600.png: $(FLOW_BUILD)/layout.png
	mkdir -p doc/images
	cp $< $@

grade-picture: doc/images/layout_1600.png
endif

# Pin table
# Every pin of the grade keeps the layer, shape and place that it has in release 1.3's LEF. The table is committed, so
# that the grade's floorplan needs no release 1.x build, and make grade-pin-table writes it again from release 1.3's
# views.
GRADE_PIN_TABLE := flow/hdc_engine_1600/pins.tcl

.PHONY: grade-pin-table
grade-pin-table:
	@test -f build/views-1.3/$(TOP).lef || { echo "grade-pin-table: no build/views-1.3/$(TOP).lef, run make RELEASE=1.3 views"; exit 1; }
	python3 flow/lib/pin_table.py --lef build/views-1.3/$(TOP).lef --out $(GRADE_PIN_TABLE) \
	    --title "HDC engine 1.6 GHz grade, pins of release 1.3"
