# Layout picture of the spare cell ECO

import argparse
import json
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import layer_properties, read_def, read_lef_sizes  # noqa: E402

# Marks of the spare groups by the rule that placed them, and of the revision cells
KINDS = [
    ("grid", "#1f77b4", "grid groups"),
    ("unit", "#2ca02c", "control unit groups"),
    ("reach", "#ff7f0e", "groups added for reach"),
    ("revision", "#d62728", "revision ties and selects"),
]
MARK = 1.6
LEGEND_WIDTH = 105.0


def log(message):
    print(f"spare_picture: {message}", flush=True)


def read_marks(path):
    """Names of the cells to mark, by kind, from the planner's record."""
    plan = json.load(open(path))
    marks = {kind: [] for kind, _, _ in KINDS}
    for group in plan["groups"]:
        kind = group["reason"].split()[0]
        marks[kind].extend(cell["name"] for cell in group["cells"])
    marks["revision"] = [cell["name"] for cell in plan["revision"]["cells"]]
    return marks


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO's layout with its spare groups and revision cells marked.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--plan", required=True, help="the planner's record of the spares and revision cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.definition)
    changes = read_marks(arguments.plan)
    scale = layout.units_per_micron
    picture = kdb.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("spares")
    cell_layer = picture.layer(1, 0)
    macro_layer = picture.layer(100, 0)
    die_layer = picture.layer(101, 0)
    text_layer = picture.layer(102, 0)
    kind_layers = {kind: picture.layer(10 + index, 0) for index, (kind, _, _) in enumerate(KINDS)}

    # Draw every cell in grey and outline the macros
    for cell, master in enumerate(layout.masters):
        if master not in sizes:
            sys.exit(f"spare_picture: FAIL no LEF size for {master}")
        width, height = (round(size * scale) for size in sizes[master])
        x, y = layout.origins[cell]
        box = kdb.Box(x, y, x + width, y + height)
        top.shapes(macro_layer if master.startswith("fakeram") else cell_layer).insert(box)

    # Mark the spares and the revision cells
    half = round(MARK * scale / 2)
    counts = {}
    for kind, _, _ in KINDS:
        source = layout
        marked = 0
        for name in changes[kind]:
            cell = source.index.get(name)
            if cell is None:
                sys.exit(f"spare_picture: FAIL {kind} cell {name} is not in its layout")
            x, y = source.origins[cell]
            top.shapes(kind_layers[kind]).insert(kdb.Box(x - half, y - half, x + half, y + half))
            marked += 1
        counts[kind] = marked
    log(", ".join(f"{count} {kind}" for kind, count in counts.items()))
    x0, y0, x1, y1 = layout.die
    top.shapes(die_layer).insert(kdb.Box(x0, y0, x1, y1))

    # Write the legend east of the die
    entry_height = round(10.0 * scale)
    swatch = round(6.0 * scale)
    legend_x = x1 + round(12.0 * scale)
    legend_y = y1 - swatch
    legend = [(label, kind_layers[kind]) for kind, _, label in KINDS] + [("other cells", cell_layer),
                                                                        ("SRAM macros", macro_layer)]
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
    view.insert_layer(view.end_layers(), layer_properties(101, "#ffffff", "#000000", False, width=1))
    view.insert_layer(view.end_layers(), layer_properties(102, "#000000", "#000000", True))
    view.max_hier()
    margin = 4.0
    frame = kdb.DBox(x0 / scale - margin, y0 / scale - margin, x1 / scale + LEGEND_WIDTH, y1 / scale + margin)
    view.zoom_box(frame)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, kdb.DBox(), False)
    log(f"wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
