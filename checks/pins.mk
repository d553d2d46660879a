# Pin checks

.PHONY: check-pins check-pins-bad

# Pins of the release in hand against release 1.3's abstract
# Both abstracts are read but never named as prerequisites, because their rules lead back to the layout databases and
# a check must not start a layout build. Each must exist, or the check fails and names the make that writes it.
PINS_REFERENCE := $(BUILD)/views-1.3/$(TOP).lef
PINS_LEF = $(VIEWS_DIR)/$(TOP).lef
PINS_DIR ?= $(BUILD)/pins$(RELEASE_SUFFIX)
PINS_CHECK = python3 checks/compare_pins.py --reference $(PINS_REFERENCE)

# Fail unless an abstract exists: $(call pins_need,TARGET,FILE,RELEASE)
pins_need = test -s $(2) || { echo "$(1): FAIL $(2) is missing, make RELEASE=$(3) views writes it"; exit 1; }

check-pins:
	@$(call pins_need,$@,$(PINS_REFERENCE),1.3)
	@$(call pins_need,$@,$(PINS_LEF),$(RELEASE))
	$(PINS_CHECK) --lef $(PINS_LEF)

# A copy with one pin moved 0.144 um north, one M4 track, must fail on that pin alone.
PINS_MOVED := s_axis_tvalid

check-pins-bad:
	@$(call pins_need,$@,$(PINS_REFERENCE),1.3)
	@$(call pins_need,$@,$(PINS_LEF),$(RELEASE))
	@mkdir -p $(PINS_DIR)
	awk -v pin=$(PINS_MOVED) '$$1 == "PIN" { inside = ($$2 == pin) } inside && $$1 == "RECT" { $$3 += 0.144; $$5 += 0.144 } \
	    $$1 == "END" && $$2 == pin { inside = 0 } { print }' $(PINS_LEF) > $(PINS_DIR)/moved.lef
	@if $(PINS_CHECK) --lef $(PINS_DIR)/moved.lef > $(PINS_DIR)/moved.log 2>&1; then \
	    echo "check-pins-bad: FAIL the copy with $(PINS_MOVED) moved passed the check"; exit 1; \
	fi
	@grep "compare_pins: FAIL pin $(PINS_MOVED):" $(PINS_DIR)/moved.log || \
	    { echo "check-pins-bad: FAIL no failure names $(PINS_MOVED), see $(PINS_DIR)/moved.log"; exit 1; }
	@test "$$(grep -c 'compare_pins: FAIL pin ' $(PINS_DIR)/moved.log)" -eq 1 || \
	    { echo "check-pins-bad: FAIL other pins than $(PINS_MOVED) differ, see $(PINS_DIR)/moved.log"; exit 1; }
	@echo "check-pins-bad: the copy with $(PINS_MOVED) moved 0.144 um failed on that pin alone, as it must"
