# Hold area and SLVT share of a layout

FIGURES_LAYOUT ?= build/$(TOP)/6_repair.def
FIGURES_BAD := $(SOURCE_DIR)tests/cases/figures_bad/figures_bad.def
FIGURES_LOGS := build/netsim$(RELEASE_SUFFIX)/figures
FIGURES_OPENROAD := openroad -no_splash -threads 1 -exit

# Run one figure script on a layout: $(call figures_run,SCRIPT,LAYOUT,LOG)
# The ECO's runs name a folder of their own as the layout folder, where the settings make their reports folder.
figures_run = mkdir -p $(FIGURES_LOGS); \
  $(if $(RELEASE_SUFFIX),FLOW_BUILD=$(FIGURES_LOGS) )CHECK_LAYOUT=$(2) $(FIGURES_OPENROAD) checks/$(1).tcl > $(3) 2>&1; status=$$?; \
  grep "^$(1):" $(3) || echo "$(1): no figures, see $(3)"; \
  [ $$status -eq 0 ] && grep -q "^$(1): PASS" $(3)

.PHONY: check-figures check-hold-area check-slvt-share check-figures-bad figures-case

check-hold-area:
	@$(call figures_run,hold_area,$(FIGURES_LAYOUT),$(FIGURES_LOGS)/hold_area.log)

check-slvt-share:
	@$(call figures_run,slvt_share,$(FIGURES_LAYOUT),$(FIGURES_LOGS)/slvt_share.log)

check-figures: check-hold-area check-slvt-share

# The bad case must fail both checks
check-figures-bad:
	@for script in hold_area slvt_share; do \
	  if $(call figures_run,$$script,$(FIGURES_BAD),$(FIGURES_LOGS)/$$script.bad.log); then \
	    echo "check-figures-bad: $$script passed the bad case"; exit 1; \
	  fi; \
	  grep -q "^$$script: FAIL .* over the limit" $(FIGURES_LOGS)/$$script.bad.log || \
	    { echo "check-figures-bad: $$script did not fail on its limit"; exit 1; }; \
	done
	@echo "check-figures-bad: both checks failed on the bad case, as they must"

figures-case:
	$(FIGURES_OPENROAD) $(SOURCE_DIR)tests/cases/figures_bad/make_case.tcl
