# Hand-off GDS

import sys
import klayout.db as db

settings = {}
with open(stream_list) as listing:
    for line in listing:
        words = line.split()
        if words:
            settings[words[0]] = words[1:]

# Read the final layout
source = settings["gds"][0]
print(f"views: reading {source}", flush=True)
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Read each macro's LEF as a layout of its own
# The kit's SRAM macros have no layout, and the final stream leaves their cells empty. The hand-off carries their LEF
# pins, labels and outline in place of it, on the layers of the platform's map.
technology = db.Technology()
technology.load(settings["layer_map"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lef"][:1]
config.macro_resolution_mode = 1
options.lefdef_config = config

macro_lefs = {}
for path in settings["lef"][1:]:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro_lefs[words[1]] = path

for name in settings.get("empty", []):
    cell = layout.cell(name)
    if cell is None:
        print(f"views: the layout places no {name}", flush=True)
        continue
    if not cell.is_empty():
        print(f"views: {name} keeps the layout that it has", flush=True)
        continue
    if name not in macro_lefs:
        sys.exit(f"views: no LEF defines {name}")
    pins = db.Layout()
    pins.read(macro_lefs[name], options)
    pin_cell = pins.cell(name)
    scale = db.ICplxTrans(pins.dbu / layout.dbu)

    # Copy the shapes layer by layer
    shapes = 0
    for index in pins.layer_indexes():
        found = pin_cell.shapes(index)
        if found.size():
            cell.shapes(layout.layer(pins.get_info(index))).insert(found, scale)
            shapes += found.size()
    if shapes == 0:
        sys.exit(f"views: the LEF of {name} gave no shapes")
    print(f"views: {name} takes {shapes} shapes from {macro_lefs[name]}", flush=True)

# Write
layout.write(target)
print(f"views: {top.name} written to {target}", flush=True)
