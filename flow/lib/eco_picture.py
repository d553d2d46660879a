# Layout picture of the functional ECO

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import layer_properties, read_def, read_lef_sizes  # noqa: E402

# Marks of each kind of change, drawn as squares over the cells so that single cells show at the die's scale
KINDS = [
    ("added", "#d62728", "added cells"),
    ("resized", "#ff7f0e", "resized or moved cells"),
    ("removed", "#1f77b4", "removed cells, old place"),
]
MARK = 1.6
LEGEND_WIDTH = 105.0


def log(message):
    print(f"eco_picture: {message}", flush=True)


def read_changes(path):
    changes = {kind: [] for kind, _, _ in KINDS}
    current = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^(added|removed|resized|moved) \d+$", line.strip())
            if match:
                current = "resized" if match.group(1) == "moved" else match.group(1)
                continue
            if line.startswith("  ") and current is not None:
                changes[current].append(line.split()[0])
            elif not line.startswith("  "):
                current = None
    return changes


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO's layout with its changed cells marked.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--base", required=True, help="released layout, for the places of removed cells")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.definition)
    base = read_def(arguments.base)
    changes = read_changes(arguments.changes)
    scale = layout.units_per_micron
    picture = kdb.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("eco")
    cell_layer = picture.layer(1, 0)
    macro_layer = picture.layer(100, 0)
    die_layer = picture.layer(101, 0)
    text_layer = picture.layer(102, 0)
    kind_layers = {kind: picture.layer(10 + index, 0) for index, (kind, _, _) in enumerate(KINDS)}

    # Draw every cell in grey and outline the macros
    for cell, master in enumerate(layout.masters):
        if master not in sizes:
            sys.exit(f"eco_picture: FAIL no LEF size for {master}")
        width, height = (round(size * scale) for size in sizes[master])
        x, y = layout.origins[cell]
        box = kdb.Box(x, y, x + width, y + height)
        top.shapes(macro_layer if master.startswith("fakeram") else cell_layer).insert(box)

    # Mark the changes
    half = round(MARK * scale / 2)
    counts = {}
    for kind, _, _ in KINDS:
        source = base if kind == "removed" else layout
        marked = 0
        for name in changes[kind]:
            cell = source.index.get(name)
            if cell is None:
                sys.exit(f"eco_picture: FAIL {kind} cell {name} is not in its layout")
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
    legend = [(label, kind_layers[kind]) for kind, _, label in KINDS] + [("released cells", cell_layer),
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
