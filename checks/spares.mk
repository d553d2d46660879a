# Spare cell checks

SPARES_DIR := build/spares-check
SPARES_FAULTS := count reach unit tie output

.PHONY: check-spares check-spares-bad

ifeq ($(RELEASE),1.2)
SPARES_LAYOUT ?= $(LAYOUT_DIR)/$(FLOW_BLOCK).final.def
SPARES_PLAN ?= $(ECO2_SPARES)
SPARES_CHECK = python3 checks/check_spares.py --lef $(ECO2_LEFS) --plan $(SPARES_PLAN)

# Spare groups of the final layout against their plan
check-spares: $(SPARES_LAYOUT) $(SPARES_PLAN)
	$(SPARES_CHECK) --def $(SPARES_LAYOUT)

# Bad copies of the final layout, one kind of fault each
# Removing g006 leaves cells 32.6 um from the nearest group. A control unit's own group is not the only one in its
# area, so the unit copy moves both groups that hold ten or more BIST cells, g030 and g031, 30 um east (DEF units
# of 1 nm). The tie copy moves one input to another group's tie, disconnects one, ties one clock pin high and puts
# two more inputs on one tie.
spares_edit_count = sed -E '/^ *- spare_g012_nand2 [^ ]+ \+ PLACED/d'
spares_edit_reach = sed -E '/^ *- spare_g006_[a-z0-9]+ [^ ]+ \+ PLACED/d'
spares_edit_unit = awk '$$1 == "-" && $$2 ~ /^spare_g03[01]_/ && $$5 == "PLACED" { $$7 += 30000 } { print }'
spares_edit_tie = sed -e 's/ ( spare_g012_nand2 A )//' -e 's/^\( *- spare_g013_high\) /\1 ( spare_g012_nand2 A ) /' \
    -e 's/ ( spare_g020_inv1 A )//' \
    -e 's/ ( spare_g012_flop0 CLK )//' -e 's/^\( *- spare_g012_high\) /\1 ( spare_g012_flop0 CLK ) /' \
    -e 's/ ( spare_g015_xor2 A ) ( spare_g015_xor2 B )//' \
    -e 's/^\( *- spare_g015_low\) /\1 ( spare_g015_xor2 A ) ( spare_g015_xor2 B ) /'
spares_edit_output = sed -e 's/^\( *- revision_bit_0\) /\1 ( spare_g012_nand2 Y ) /'

$(SPARES_DIR)/bad_%.def: $(SPARES_LAYOUT) checks/spares.mk
	@mkdir -p $(@D)
	$(spares_edit_$*) $(SPARES_LAYOUT) > $@

# Check one bad copy, which must fail: $(call spares_run,FAULT)
spares_run = if $(SPARES_CHECK) --def $(SPARES_DIR)/bad_$(1).def > $(SPARES_DIR)/bad_$(1).log 2>&1; then \
        echo "check-spares-bad: the $(1) copy passed the check"; exit 1; \
    fi

# Find one failure in its log: $(call spares_expect,FAULT,MESSAGE)
spares_expect = grep "check_spares: FAIL.*$(2)" $(SPARES_DIR)/bad_$(1).log || \
    { echo "check-spares-bad: no failure for '$(2)' on the $(1) copy"; exit 1; }

check-spares-bad: $(foreach fault,$(SPARES_FAULTS),$(SPARES_DIR)/bad_$(fault).def) $(SPARES_PLAN)
	@$(call spares_run,count)
	@$(call spares_expect,count,spare_g012_nand2 (NAND2x1_ASAP7_75t_L) of the plan is not in the layout)
	@$(call spares_expect,count,110 spare NAND2x1_ASAP7_75t_L in the layout)
	@$(call spares_run,reach)
	@$(call spares_expect,reach,standard cells are beyond the reach of 20 um)
	@$(call spares_run,unit)
	@$(call spares_expect,unit,unit bist (u_mbist): no group has 10 of its)
	@$(call spares_run,tie)
	@$(call spares_expect,tie,spare_g012_nand2/A is on spare_g013_high)
	@$(call spares_expect,tie,spare_g020_inv1/A is not connected)
	@$(call spares_expect,tie,spare_g012_flop0/CLK is a clock pin tied high)
	@$(call spares_expect,tie,spare_g015_tielo/L drives 17 inputs on spare_g015_low)
	@$(call spares_run,output)
	@$(call spares_expect,output,spare_g012_nand2/Y is on revision_bit_0 with)
	@echo "check-spares-bad: each bad copy failed with its own message, as it must"
else
check-spares check-spares-bad:
	@echo "$@: the spare groups are release 1.2's, so run make RELEASE=1.2 $@"; exit 1
endif
