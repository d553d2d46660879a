# Placement picture by unit

PICTURE_BUILD := build/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The layout settings' cell and macro LEF files, for the cell sizes
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(addprefix $(PICTURE_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

.PHONY: unit-picture

# Draw the final layout's cells coloured by unit
$(PICTURE_BUILD)/units.png: $(FLOW_BUILD)/11_final.odb flow/lib/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/unit_picture.py --def $(FLOW_BUILD)/$(FLOW_BLOCK).final.def --lef $(PICTURE_LEFS) --out $@

doc/images/units.png: $(PICTURE_BUILD)/units.png
	mkdir -p doc/images
	cp $< $@

unit-picture: doc/images/units.png
