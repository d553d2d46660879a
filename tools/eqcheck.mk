# Equivalence of the flow's netlists with the RTL

EQ_DIR := build/eq$(RELEASE_SUFFIX)
EQ_THREADS := 3
EQ_BUDGET_S := 1800
EQ_LAYOUT_DIR ?= build/$(TOP)
EQ_PLACED_NETLIST := $(EQ_DIR)/netlists/6_repair.v
EQ_FINAL_NETLIST ?= $(EQ_LAYOUT_DIR)/$(TOP).final.v

# Libraries of every cell the netlists hold
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY = $(foreach vt,LVT SLVT RVT,$(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram_256x128.lib
eq_comma := ,
eq_space := $(eq_comma:$(eq_comma)=) $(eq_comma:$(eq_comma)=)
EQ_LIBERTY_LIST = [$(subst $(eq_space),$(eq_comma) ,$(strip $(patsubst %,'%',$(EQ_LIBERTY))))]

# The netlist of the last stage database that the flow saved, else the synthesized one
# A natural sort puts 4_1_scan_stitch after 4 and before 4_global_place, and 10_eco after 9.
EQ_LAST_DB = $(shell ls -v $(EQ_LAYOUT_DIR)/[0-9]*_*.odb 2> /dev/null | tail -n 1)
EQ_LAST = $(if $(EQ_LAST_DB),$(EQ_DIR)/netlists/$(notdir $(EQ_LAST_DB:.odb=.v)),$(SYNTH_NETLIST))

.PHONY: eq eq-synth eq-placed eq-final eq-bad eq-synthesized

# The synthesized netlist and its stages must exist. Synthesis is left to its own target.
eq-synthesized:
	@test -f $(SYNTH_NETLIST) -a -d $(SYNTH_DIR)/stages || { echo "eq: no synthesized netlist and stages, run make synth"; exit 1; }

# Write the reference without the scan outputs, which the RTL ties off and the chains drive
$(EQ_DIR)/ref/$(TOP).ref.v: $(DESIGN_JSON) $(RTL) tools/eqcheck.mk
	@mkdir -p $(@D)
	@echo "eq: writing the reference from the RTL"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(EQ_DIR)/ref/findings.txt -o $@ $(RTL) > $(EQ_DIR)/ref/ref.log 2>&1

# Write a stage's netlist without taps and fill, whenever its database is newer
# The database is taken as the flow left it and is no prerequisite, so that a check never starts a layout run.
$(EQ_DIR)/netlists/%.v: FORCE
	@test -f $(EQ_LAYOUT_DIR)/$*.odb || { echo "eq: no database $(EQ_LAYOUT_DIR)/$*.odb, run the flow first"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(EQ_LAYOUT_DIR)/$*.odb ]; then \
	  echo "eq: writing $@ from $(EQ_LAYOUT_DIR)/$*.odb"; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(EQ_LAYOUT_DIR)/$*.odb $@ > $(@D)/$*.tcl; \
	  laypnr -no_splash -threads 1 -log $(@D)/$*.log -exit $(@D)/$*.tcl > /dev/null; \
	fi

# Prove one netlist: $(call eq_run,NAME,NETLIST)
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Only exit 0 is a proof; 2 means no answer within the budget.
define eq_run
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in
	@echo "eq: $(1) netlist $(2)"
	@cp $(EQ_DIR)/ref/$(TOP).ref.v $(EQ_DIR)/$(1)/in/ref.v
	@cp $(EQ_DIR)/ref/$(TOP).ref.v.boxes $(EQ_DIR)/$(1)/in/ref.v.boxes
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/st
	@tclsh tools/eq_drop_port.tcl $(2) $(EQ_DIR)/$(1)/in/net.v scan_out
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  tools/eqcheck.yaml > $(EQ_DIR)/$(1)/job.yaml
	@cd $$(realpath $(EQ_DIR)/$(1)) && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' run.log | tail -n 1 | cut -c1-160); \
	echo $$status > status; \
	echo "$(1) $(2) exit $$status after $$seconds s: $$verdict" > result.txt; \
	echo "eq: $(1) exit $$status in $$seconds s, $${verdict:-no verdict}"; \
	grep 'Found difference for\|suspect:' run.log | head -n 4 | sed 's/^.*\[eqcheck\] /    /' || true
endef

eq_status = $(EQ_DIR)/$(1)/status

eq-synth: $(EQ_DIR)/ref/$(TOP).ref.v eq-synthesized
	$(call eq_run,synth,$(SYNTH_NETLIST))
	@exit $$(cat $(call eq_status,synth))

eq-placed: $(EQ_DIR)/ref/$(TOP).ref.v $(EQ_PLACED_NETLIST) eq-synthesized
	$(call eq_run,placed,$(EQ_PLACED_NETLIST))
	@exit $$(cat $(call eq_status,placed))

eq-final: $(EQ_DIR)/ref/$(TOP).ref.v eq-synthesized
	@test -f $(EQ_FINAL_NETLIST) || { echo "eq: no routed netlist at $(EQ_FINAL_NETLIST)"; exit 1; }
	$(call eq_run,final,$(EQ_FINAL_NETLIST))
	@exit $$(cat $(call eq_status,final))

eq: $(EQ_DIR)/ref/$(TOP).ref.v $(filter $(EQ_DIR)/%,$(EQ_LAST)) eq-synthesized
	$(call eq_run,last,$(EQ_LAST))
	@exit $$(cat $(call eq_status,last))

# A netlist with one ring output bit inverted must be found different (exit 1)
$(EQ_DIR)/bad_source/$(TOP).bad.v: eq-synthesized
	@mkdir -p $(@D)
	@sed -E -e 's/\.([A-Z0-9]+)\(ring_out_data\[0\]\)/.\1(eq_bad_ring_out_data_0)/' \
	  -e 's/^(\s*output \[31:0\] ring_out_data;)/\1\n  wire eq_bad_ring_out_data_0;/' \
	  -e "s/^endmodule/  assign ring_out_data[0] = ~eq_bad_ring_out_data_0;\nendmodule/" $(SYNTH_NETLIST) > $@
	@test $$(grep -c 'eq_bad_ring_out_data_0' $@) -ge 3 || { echo "eq-bad: the fault was not placed"; exit 1; }

eq-bad: $(EQ_DIR)/ref/$(TOP).ref.v $(EQ_DIR)/bad_source/$(TOP).bad.v
	$(call eq_run,bad,$(EQ_DIR)/bad_source/$(TOP).bad.v)
	@test "$$(cat $(call eq_status,bad))" = 1 || { echo "eq-bad: the faulty netlist was not proved different"; exit 1; }
	@grep -q 'Found difference for PO: ring_out_data\[0\]' $(EQ_DIR)/bad/run.log || { echo "eq-bad: no difference at ring_out_data[0]"; exit 1; }
	@echo "eq-bad: the faulty netlist failed at ring_out_data[0], as it must"
