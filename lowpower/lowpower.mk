# Release 1.4: the low-power revision of the 1.41 GHz engine, built from synthesis on release 1.3's sources

LP_DIR := $(LP_BUILD)
LP_SRC := $(LP_DIR)/src
LP_DESIGN := $(LP_DIR)/design.json

# Patched copy of the sources
# Releases 1.1, 1.2 and 1.3 patch a copy in turn, and the release's own patches follow in name order, so rtl/, tb/ and
# the release patches stay as they are.
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_SRC_STAMP := $(LP_DIR)/src.sha256

$(eval $(call content_stamp,$(LP_SRC_STAMP),$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(LP_PATCHES) $(ECO_COPIED) eco/eco.mk lowpower/lowpower.mk eco/design_json.py lowpower/design_json.py,))

$(LP_DESIGN): $(LP_SRC_STAMP)
	@echo "lowpower: patching a copy of the sources in $(LP_SRC)"
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/tests
	cp -r rtl tb model design.json $(LP_SRC)/
	cp -r tests/cases $(LP_SRC)/tests/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(LP_PATCHES); do \
	    echo "lowpower: applying $$patch"; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(LP_SRC)/design.json $(LP_SRC) > $(LP_DIR)/design.copy.json
	python3 lowpower/design_json.py $(LP_DIR)/design.copy.json > $@

# The release is synthesized and laid out in a make of release 1.4, which reads the copy as it starts.
.PHONY: lp-src lp-synth lp-place lp-route lp-flow
lp-src: $(LP_DESIGN)
lp-synth: lp-src
	$(MAKE) --no-print-directory RELEASE=1.4 synth
lp-place: lp-synth
	$(MAKE) --no-print-directory RELEASE=1.4 place
lp-route: lp-synth
	$(MAKE) --no-print-directory RELEASE=1.4 route
lp-flow: lp-synth
	$(MAKE) --no-print-directory RELEASE=1.4 flow

# Layout pictures of the final layout: the routed layout as release 1.0's, and the registers coloured by clock gate
ifeq ($(RELEASE),1.4)
.PHONY: lp-picture
doc/images/layout_lp.png: $(FLOW_BUILD)/layout.png
	mkdir -p doc/images
	cp $< $@

$(PICTURE_BUILD)/gates_lp.png: $(FLOW_BUILD)/11_final.odb flow/lib/gate_picture.py
	@mkdir -p $(@D)
	cd flow/lib && $(PICTURE_PYTHON) gate_picture.py --def $(CURDIR)/$(FLOW_BUILD)/$(FLOW_BLOCK).final.def \
	    --lef $(PICTURE_LEFS) --out $(CURDIR)/$@

doc/images/gates_lp.png: $(PICTURE_BUILD)/gates_lp.png
	mkdir -p doc/images
	cp $< $@

lp-picture: doc/images/layout_lp.png doc/images/gates_lp.png
endif
