# Spare cell checks

.PHONY: check-spares check-spares-bad

ifeq ($(RELEASE),1.2)
SPARES_DIR := build/spares-check
SPARES_FAULTS := count reach unit tie output
SPARES_LAYOUT ?= $(LAYOUT_DIR)/$(FLOW_BLOCK).final.def
SPARES_PLAN ?= $(ECO2_SPARES)
SPARES_CHECK = python3 checks/check_spares.py --lef $(ECO2_LEFS) --plan $(SPARES_PLAN)

# Bad copies of the final layout, one kind of fault each
# Removing g006 leaves cells 32.6 um from the nearest group. The unit copy moves g030 and g031, the two groups that
# hold ten or more BIST cells, 30 um east (DEF units of 1 nm), so that neither the unit's own group nor another one is
# left in its area. The tie copy moves one input to another group's tie, disconnects one, ties one clock pin high and
# puts two more inputs on one tie.
spares_edit_count = sed -E '/^ *- spare_g012_nand2 [^ ]+ \+ PLACED/d'
spares_edit_reach = sed -E '/^ *- spare_g006_[a-z0-9]+ [^ ]+ \+ PLACED/d'
spares_edit_unit = awk '$$1 == "-" && $$2 ~ /^spare_g03[01]_/ && $$5 == "PLACED" { $$7 += 30000 } { print }'
spares_edit_tie = sed -e 's/ ( spare_g012_nand2 A )//' -e 's/^\( *- spare_g013_high\) /\1 ( spare_g012_nand2 A ) /' \
    -e 's/ ( spare_g020_inv1 A )//' \
    -e 's/ ( spare_g012_flop0 CLK )//' -e 's/^\( *- spare_g012_high\) /\1 ( spare_g012_flop0 CLK ) /' \
    -e 's/ ( spare_g015_xor2 A ) ( spare_g015_xor2 B )//' \
    -e 's/^\( *- spare_g015_low\) /\1 ( spare_g015_xor2 A ) ( spare_g015_xor2 B ) /'
spares_edit_output = sed -e 's/^\( *- revision_bit_0\) /\1 ( spare_g012_nand2 Y ) /'

check-spares-bad: $(foreach fault,$(SPARES_FAULTS),$(SPARES_DIR)/bad_$(fault).def) $(SPARES_PLAN)
	@$(call spares_run,count)
	@$(call spares_expect,count,spare_g012_nand2 (NAND2x1_ASAP7_75t_L) of the plan is not in the layout)
	@$(call spares_expect,count,110 spare NAND2x1_ASAP7_75t_L in the layout)
	@$(call spares_run,reach)
	@$(call spares_expect,reach,standard cells are beyond the reach of 20 um)
	@$(call spares_run,unit)
	@$(call spares_expect,unit,unit bist (u_mbist): its group g031 has only)
	@$(call spares_run,tie)
	@$(call spares_expect,tie,spare_g012_nand2/A is on spare_g013_high)
	@$(call spares_expect,tie,spare_g020_inv1/A is not connected)
	@$(call spares_expect,tie,spare_g012_flop0/CLK is a clock pin tied high)
	@$(call spares_expect,tie,spare_g015_tielo/L drives 17 inputs on spare_g015_low)
	@$(call spares_run,output)
	@$(call spares_expect,output,spare_g012_nand2/Y is on revision_bit_0 with)
	@echo "check-spares-bad: each bad copy failed with its own message, as it must"

else ifeq ($(RELEASE),1.3)
SPARES_DIR := build/spares-check-1.3
SPARES_FAULTS := inventory wiring tie unit revision
SPARES_LAYOUT ?= $(LAYOUT_DIR)/$(FLOW_BLOCK).final.def
SPARES_PLAN ?= $(ECO2_SPARES)
SPARES_USED ?= $(ECO3_PLAN_JSON)
SPARES_CHECK = python3 checks/check_spares.py --lef $(ECO2_LEFS) --plan $(SPARES_PLAN) --used $(SPARES_USED)

# Bad copies of the metal-only ECO's layout, one kind of fault each
# The wiring copy leaves one used pin on its old tie net, puts another on a net of the ECO that is not its own and
# moves an input of a spare left onto a new net. The unit copy moves only the ring unit's own group g080 30 um east,
# which leaves g063 and g079 with more than a hundred ring cells each in the unit's area. The revision copy puts bit 1
# back on its release 1.2 tie.
spares_edit_inventory = sed -E '/^ *- spare_g012_nand2 [^ ]+ \+ PLACED/d'
spares_edit_wiring = sed -e 's/ ( spare_g064_nand2 A )//' -e 's/^\( *- spare_g064_high\) /\1 ( spare_g064_nand2 A ) /' \
    -e 's/ ( spare_g064_inv1 A )//' -e 's/^\( *- _000111_\) /\1 ( spare_g064_inv1 A ) /' \
    -e 's/ ( spare_g070_nand2 A )//' -e 's/^\( *- eco3_join\) /\1 ( spare_g070_nand2 A ) /'
spares_edit_tie = sed -e 's/ ( spare_g064_oai22 B2 )//' -e 's/^\( *- spare_g064_high\) /\1 ( spare_g064_oai22 B2 ) /'
spares_edit_unit = awk '$$1 == "-" && $$2 ~ /^spare_g080_/ && $$5 == "PLACED" { $$7 += 30000 } { print }'
spares_edit_revision = sed -e 's/^\( *- revision_bit_1 .*\)( u_revision_1\.u_low L )/\1( u_revision_1.u_high H )/'

check-spares-bad: $(foreach fault,$(SPARES_FAULTS),$(SPARES_DIR)/bad_$(fault).def) $(SPARES_PLAN) $(SPARES_USED)
	@$(call spares_run,inventory)
	@$(call spares_expect,inventory,109 spare NAND2x1_ASAP7_75t_L left.*would leave 110)
	@$(call spares_run,wiring)
	@$(call spares_expect,wiring,spare_g064_nand2/A is still on its old net spare_g064_high.*the plan gives _082301_)
	@$(call spares_expect,wiring,spare_g064_inv1/A is on _000111_.*the plan gives _094309_)
	@$(call spares_expect,wiring,spare_g070_nand2/A is on the ECO's new net eco3_join)
	@$(call spares_run,tie)
	@$(call spares_expect,tie,spare_g064_oai22/B2 is an unused input on spare_g064_high (TIEHI of g064))
	@$(call spares_expect,tie,spare_g064_oai22/B1 cannot change the output of spare_g064_oai22 with B2=1)
	@$(call spares_run,unit)
	@$(call spares_expect,unit,unit ring (u_cfg_ring): its group g080 has only)
	@$(call spares_run,revision)
	@$(call spares_expect,revision,revision bit 1 is driven by u_revision_1.u_high on revision_bit_1)
	@$(call spares_expect,revision,the revision ties read 6.*the plan gives 4)
	@echo "check-spares-bad: each bad copy failed with its own message, as it must"

else ifneq ($(filter 1.4 2.0,$(RELEASE)),)
SPARES_DIR ?= $(BUILD)/spares-check-$(RELEASE)
SPARES_FAULTS := count reach unit tie output revision pair
SPARES_LAYOUT ?= $(LAYOUT_DIR)/$(FLOW_BLOCK).final.def
SPARES_PLAN ?= $(if $(filter 1.4,$(RELEASE)),$(LP_SPARES),$(GRADE_SPARES))
SPARES_CHECK = python3 checks/check_spares.py --lef $(ECO2_LEFS) --plan $(SPARES_PLAN)

# Bad copies of the final layout of the grade or of release 1.4, one kind of fault each
# Their groups are numbered afresh with each layout, so the copies take the first four groups, which every plan
# holds, and find the others in the plan. Removed groups would fail the count before the reach, so the reach and
# unit copies move whole groups 300 um east, off the die, instead. The reach copy moves every grid and reach group
# whose centre lies between x = 120 um and 180 um, which leaves most cells in the middle of that band 30 um from any
# group, and the unit copy moves the BIST unit's own group. The revision copy swaps the two ties of bit 0, and the
# pair copy moves the unused tie of bit 1 (bit 1 is 0 in revisions 1 and 5) 30 um east.
spares_labels = python3 -c 'import json, sys; print(" ".join(group["group"] for group in \
    json.load(open(sys.argv[1]))["groups"] if $(1)))' $(SPARES_PLAN)
spares_move = awk -v labels="$$($(call spares_labels,$(1)))" \
    'BEGIN { split(labels, list, " "); for (item in list) moved[list[item]] = 1 } \
    $$1 == "-" && $$2 ~ /^spare_g/ && $$5 == "PLACED" { split($$2, part, "_"); if (part[2] in moved) $$7 += 300000 } { print }'
spares_edit_count = sed -E '/^ *- spare_g000_nand2 [^ ]+ \+ PLACED/d'
spares_edit_reach = $(call spares_move,120 <= group["centre"][0] < 180 and not group["unit"])
spares_edit_unit = $(call spares_move,group["unit"] == "bist")
spares_edit_tie = sed -e 's/ ( spare_g000_nand2 A )//' -e 's/^\( *- spare_g001_high\) /\1 ( spare_g000_nand2 A ) /' \
    -e 's/ ( spare_g003_inv1 A )//' \
    -e 's/ ( spare_g000_flop0 CLK )//' -e 's/^\( *- spare_g000_high\) /\1 ( spare_g000_flop0 CLK ) /' \
    -e 's/ ( spare_g002_xor2 A )//' -e 's/ ( spare_g002_xor2 B )//' \
    -e 's/^\( *- spare_g002_low\) /\1 ( spare_g002_xor2 A ) ( spare_g002_xor2 B ) /'
spares_edit_output = sed -e '/^NETS /,/^END NETS/s/^\( *- clk\) /\1 ( spare_g001_nand2 Y ) /'
spares_edit_revision = sed -e '/^NETS /,/^END NETS/{s/( u_revision_0\.u_high H )/( revision_swap )/' \
    -e 's/( u_revision_0\.u_low L )/( u_revision_0.u_high H )/' -e 's/( revision_swap )/( u_revision_0.u_low L )/}'
spares_edit_pair = awk '$$1 == "-" && $$2 == "u_revision_1.u_high" && $$5 == "PLACED" { $$7 += 30000 } { print }'

check-spares-bad: $(foreach fault,$(SPARES_FAULTS),$(SPARES_DIR)/bad_$(fault).def) $(SPARES_PLAN)
	@$(call spares_run,count)
	@$(call spares_expect,count,spare_g000_nand2 (NAND2x1_ASAP7_75t_L) of the plan is not in the layout)
	@$(call spares_expect,count,spare NAND2x1_ASAP7_75t_L in the layout)
	@$(call spares_run,reach)
	@$(call spares_expect,reach,standard cells are beyond the reach of 20 um)
	@$(call spares_run,unit)
	@$(call spares_expect,unit,unit bist (u_mbist): its group g[0-9]* has only)
	@$(call spares_run,tie)
	@$(call spares_expect,tie,spare_g000_nand2/A is on spare_g001_high)
	@$(call spares_expect,tie,spare_g003_inv1/A is not connected)
	@$(call spares_expect,tie,spare_g000_flop0/CLK is a clock pin tied high)
	@$(call spares_expect,tie,spare_g002_tielo/L drives 17 inputs on spare_g002_low)
	@$(call spares_run,output)
	@$(call spares_expect,output,spare_g001_nand2/Y is on clk with)
	@$(call spares_run,revision)
	@$(call spares_expect,revision,revision bit 0 is driven by u_revision_0)
	@$(call spares_expect,revision,the revision ties read)
	@$(call spares_run,pair)
	@$(call spares_expect,pair,revision bit 1: u_revision_1.u_high stands [0-9.]* um from u_revision_1.u_low$(comma) farther than)
	@echo "check-spares-bad: each bad copy failed with its own message, as it must"

else
check-spares check-spares-bad:
	@echo "$@: the spare groups are those of releases 1.2 and 1.3, so run make RELEASE=1.2 $@ or RELEASE=1.3 $@"; exit 1
endif

ifneq ($(SPARES_DIR),)
# Spare groups of the final layout against their plan
# The final DEF is read but never named as a prerequisite, because its rule leads back to the layout databases and a
# check must not start a layout build. The bad copies are written afresh on every run for the same reason.
check-spares: $(SPARES_PLAN) $(SPARES_USED)
	$(SPARES_CHECK) --def $(SPARES_LAYOUT)

$(SPARES_DIR)/bad_%.def: FORCE
	@mkdir -p $(@D)
	$(spares_edit_$*) $(SPARES_LAYOUT) > $@

# Check one bad copy, which must fail: $(call spares_run,FAULT)
spares_run = if $(SPARES_CHECK) --def $(SPARES_DIR)/bad_$(1).def > $(SPARES_DIR)/bad_$(1).log 2>&1; then \
        echo "check-spares-bad: the $(1) copy passed the check"; exit 1; \
    fi

# Find one failure in its log: $(call spares_expect,FAULT,MESSAGE)
spares_expect = grep "check_spares: FAIL.*$(2)" $(SPARES_DIR)/bad_$(1).log || \
    { echo "check-spares-bad: no failure for '$(2)' on the $(1) copy"; exit 1; }
endif
