# Layout picture of the metal-only ECO

import argparse
import json
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import Layout as Wiring, read_lef_vias  # noqa: E402
from unit_picture import layer_properties, read_def, read_lef_sizes  # noqa: E402

# Marks, and the colours of the routed nets' wiring by layer
KINDS = [
    ("spare", "#9ecae1", "spare cells left"),
    ("used", "#d62728", "spares used"),
    ("tie", "#ff7f0e", "revision ties that now drive a bit"),
]
WIRES = {"M1": "#8c564b", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#9467bd"}
LEGEND_WIDTH = 105.0


def log(message):
    print(f"metal_picture: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Draw the metal-only ECO's layout with its used spares and ties marked")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--plan", required=True, help="the planner's record of the change")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--zoom", required=True, help="second picture, of the area of the change")
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.definition)
    plan = json.load(open(arguments.plan))
    wiring = Wiring(arguments.definition, read_lef_vias(arguments.tech_lef))
    scale = layout.units_per_micron
    picture = kdb.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("eco3")
    cell_layer = picture.layer(1, 0)
    macro_layer = picture.layer(100, 0)
    die_layer = picture.layer(101, 0)
    text_layer = picture.layer(102, 0)
    kind_layers = {kind: picture.layer(10 + index, 0) for index, (kind, _, _) in enumerate(KINDS)}
    wire_layers = {name: picture.layer(30 + index, 0) for index, name in enumerate(WIRES)}

    # Draw every cell in grey and outline the macros
    for cell, master in enumerate(layout.masters):
        if master not in sizes:
            sys.exit(f"metal_picture: FAIL no LEF size for {master}")
        width, height = (round(size * scale) for size in sizes[master])
        x, y = layout.origins[cell]
        top.shapes(macro_layer if master.startswith("fakeram") else cell_layer).insert(kdb.Box(x, y, x + width,
                                                                                                  y + height))

    # Mark the spares, the used ones and the ties that now drive a revision bit
    used = {spare["cell"] for spare in plan["spares"]}
    ties = {flip["to"] for flip in plan["revision"]["flips"]}
    marks = {"spare": [], "used": sorted(used), "tie": sorted(ties)}
    for name in layout.names:
        if name.startswith("spare_") and name not in used:
            marks["spare"].append(name)
    change = None
    for kind, _, _ in KINDS:
        half = round((1.2 if kind == "spare" else 3.0) * scale / 2)
        for name in marks[kind]:
            cell = layout.index.get(name)
            if cell is None:
                sys.exit(f"metal_picture: FAIL {kind} cell {name} is not in the layout")
            x, y = layout.origins[cell]
            top.shapes(kind_layers[kind]).insert(kdb.Box(x - half, y - half, x + half, y + half))
            if kind != "spare":
                box = kdb.Box(x - half, y - half, x + half, y + half)
                change = box if change is None else change + box
    register = layout.index.get(plan["register"])
    if register is None:
        sys.exit(f"metal_picture: FAIL register {plan['register']} is not in the layout")
    change = change + kdb.Box(*layout.origins[register], *layout.origins[register])
    log(", ".join(f"{len(marks[kind])} {label}" for kind, _, label in KINDS))

    # Draw the wiring of the routed nets
    shapes = 0
    for net in plan["route"]:
        for element in wiring.elements(net):
            for layer, box in element["shapes"]:
                if layer in wire_layers:
                    top.shapes(wire_layers[layer]).insert(kdb.Box(*box))
                    shapes += 1
    log(f"{shapes} wiring shapes of {len(plan['route'])} routed nets")
    x0, y0, x1, y1 = layout.die
    top.shapes(die_layer).insert(kdb.Box(x0, y0, x1, y1))

    # Write the legend east of the die
    entry_height = round(10.0 * scale)
    swatch = round(6.0 * scale)
    legend_x = x1 + round(12.0 * scale)
    legend_y = y1 - swatch
    legend = [(label, kind_layers[kind]) for kind, _, label in KINDS] + \
        [(f"{name} of the routed nets", wire_layers[name]) for name in WIRES] + \
        [("other cells", cell_layer), ("SRAM macros", macro_layer)]
    for index, (label, layer) in enumerate(legend):
        y = legend_y - index * entry_height
        top.shapes(layer).insert(kdb.Box(legend_x, y, legend_x + swatch, y + swatch))
        text = kdb.Text(label, legend_x + swatch + round(3.0 * scale), y + swatch // 2)
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "false")
    view.set_config("default-text-size", "5")
    view.set_config("text-font", "0")
    view.show_layout(picture, False)
    view.clear_layers()
    view.insert_layer(view.end_layers(), layer_properties(1, "#d9d9d9", "#d9d9d9", True))
    view.insert_layer(view.end_layers(), layer_properties(100, "#f2f2f2", "#404040", True, width=2))
    for index, (_, colour, _) in enumerate(KINDS):
        view.insert_layer(view.end_layers(), layer_properties(10 + index, colour, colour, True))
    for index, colour in enumerate(WIRES.values()):
        view.insert_layer(view.end_layers(), layer_properties(30 + index, colour, colour, True))
    view.insert_layer(view.end_layers(), layer_properties(101, "#ffffff", "#000000", False, width=1))
    view.insert_layer(view.end_layers(), layer_properties(102, "#000000", "#000000", True))
    view.max_hier()

    # The whole die, then the area of the change
    margin = 4.0
    frame = kdb.DBox(x0 / scale - margin, y0 / scale - margin, x1 / scale + LEGEND_WIDTH, y1 / scale + margin)
    for path, box in ((arguments.out, frame), (arguments.zoom, None)):
        if box is None:
            area = change.to_dtype(1.0 / scale)
            side = max(area.width(), area.height()) / 2 + 3.0
            centre = area.center()
            box = kdb.DBox(centre.x - side, centre.y - side, centre.x + side, centre.y + side)
        view.zoom_box(box)
        height = round(arguments.width * box.height() / box.width())
        view.save_image_with_options(path, arguments.width, height, 0, 0, 0, kdb.DBox(), False)
        log(f"wrote {path} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
