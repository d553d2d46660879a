#!/usr/bin/env python3
# Masks comparison bad case

import sys

import klayout.db as db

# Move the first standard cell of the top by one site and add an M5 rectangle
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = None
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.endswith("_ASAP7_75t_L"):
        moved = layout.cell(inst.cell_index).name
        inst.transform(db.Trans(round(0.054 / layout.dbu), 0))
        break
if moved is None:
    sys.exit("make_case: no standard cell in the top")
top.shapes(layout.layer(50, 0)).insert(db.Box(0, 0, round(1.0 / layout.dbu), round(0.024 / layout.dbu)))
layout.write(target)
print(f"make_case: moved one {moved} by a site and added an M5 shape in {target}")
