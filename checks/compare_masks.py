#!/usr/bin/env python3
# Mask comparison of two layouts

import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="List the layers whose shapes differ between two GDS files")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--layer-map", required=True, help="technology file whose LEF/DEF layer map names the layers")
parser.add_argument("--allowed", nargs="+", required=True, help="layers that may differ")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def log(message):
    print(f"compare_masks: {message}", flush=True)


# Name the layers as the technology's map does
names = {}
with open(arguments.layer_map) as stream:
    text = stream.read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
if not names:
    raise SystemExit(f"compare_masks: no layer map in {arguments.layer_map}")


def layer_name(layout, index):
    info = layout.get_info(index)
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare_masks: {path} has {len(tops)} top cells")
    log(f"read {path}: {layout.cells()} cells")
    return layout, tops[0]


before, before_top = read(arguments.before)
after, after_top = read(arguments.after)
changed = collections.defaultdict(list)


def cell_layers(layout, cell, memo):
    """The layers that a cell and the cells below it draw on."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {layer_name(layout, index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def signature(layout, cell):
    """Each layer's shape count and extent of a cell's own shapes, and its instances."""
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            region = db.Region(shapes)
            layers[layer_name(layout, index)] = (shapes.size(), str(region.bbox()))
    return layers, sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())


# Compare every cell below the top by name
before_memo = {}
after_memo = {}
before_cells = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
after_cells = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
for name in sorted(set(before_cells) | set(after_cells)):
    if name not in before_cells or name not in after_cells:
        continue
    if signature(before, before_cells[name]) != signature(after, after_cells[name]):
        for layer in cell_layers(before, before_cells[name], before_memo) | cell_layers(after, after_cells[name], after_memo):
            changed[layer].append(f"cell {name} differs")
log(f"{len(before_cells)} and {len(after_cells)} cells below the top compared")

# Compare the top cell's instances
# An instance that is only in one layout changes every layer that its cell draws on.
def instances(layout, top):
    return collections.Counter((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in top.each_inst())


before_instances = instances(before, before_top)
after_instances = instances(after, after_top)
only_before = before_instances - after_instances
only_after = after_instances - before_instances
for (name, trans), count in list(only_before.items()) + list(only_after.items()):
    layout, cells, memo = (before, before_cells, before_memo) if (name, trans) in only_before else \
        (after, after_cells, after_memo)
    for layer in cell_layers(layout, cells[name], memo):
        changed[layer].append(f"instance of {name} at {trans}")
log(f"{sum(before_instances.values())} and {sum(after_instances.values())} instances in the top, "
    f"{sum(only_before.values())} only before and {sum(only_after.values())} only after")

# Compare the top cell's own shapes, layer by layer
indexes = {}
for layout, top, side in ((before, before_top, 0), (after, after_top, 1)):
    for index in layout.layer_indexes():
        indexes.setdefault(layer_name(layout, index), [None, None])[side] = index
for name, (before_index, after_index) in sorted(indexes.items()):
    before_region = db.Region(before_top.shapes(before_index)) if before_index is not None else db.Region()
    after_region = db.Region(after_top.shapes(after_index)) if after_index is not None else db.Region()
    difference = before_region ^ after_region
    if not difference.is_empty():
        changed[name].append(f"{difference.count()} polygons of the top's own shapes differ, "
                             f"within {difference.bbox()}")

# Report
allowed = set(arguments.allowed)
lines = []
for name in sorted(changed):
    lines.append(f"{name}: {len(changed[name])} differences, such as {changed[name][0]}")
outside = sorted(set(changed) - allowed)
with open(arguments.report, "w") as stream:
    stream.write(f"Layers whose shapes differ between {arguments.before} and {arguments.after}\n")
    stream.write("\n".join(lines) + "\n" if lines else "none\n")
    stream.write(f"Layers that may differ: {' '.join(sorted(allowed))}\n")
for line in lines:
    log(line)
log(f"layers that differ: {' '.join(sorted(changed)) or 'none'}")
if outside:
    log(f"FAIL layers outside {' '.join(sorted(allowed))} differ: {' '.join(outside)}")
    sys.exit(1)
log(f"every difference lies on {' '.join(sorted(allowed))}")
