# Placement picture by unit

import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Units in legend order, west to east along the data flow
UNITS = [
    ("stream in", "#1f77b4"),
    ("input ring", "#17becf"),
    ("layer-1 ring", "#2ca02c"),
    ("layer-2 ring", "#98df8a"),
    ("crossbars", "#ff7f0e"),
    ("layer-1 MAC array", "#f4a582"),
    ("layer-2 MAC array", "#d62728"),
    ("layer-3 MAC array", "#7b1113"),
    ("requantizers", "#9467bd"),
    ("residual and output", "#8c564b"),
    ("register ring", "#e377c2"),
    ("scheduler and resets", "#393b79"),
    ("BIST collars and controller", "#bcbd22"),
    ("TAP", "#000000"),
    ("buffers and clock tree", "#c7c7c7"),
]
UNIT_INDEX = {name: index for index, (name, _) in enumerate(UNITS)}
BUFFERS = UNIT_INDEX["buffers and clock tree"]

# Instance name patterns of each unit
# The first pattern that matches decides, so the clock gates and BIST parts come before the units that hold them.
UNIT_PATTERNS = [
    (r"\.u_gate\.u_icg$", "buffers and clock tree"),
    (r"^u_layer\d\.u_drain_gate\.", "buffers and clock tree"),
    (r"^u_mbist\.", "BIST collars and controller"),
    (r"\.u_collar\.", "BIST collars and controller"),
    (r"^u_layer\d\.u_weight\.", "BIST collars and controller"),
    (r"\.bist_", "BIST collars and controller"),
    (r"^u_stream_in\.", "stream in"),
    (r"^u_in_ring\.", "input ring"),
    (r"^u_l1_ring\.", "layer-1 ring"),
    (r"^u_l2_ring\.", "layer-2 ring"),
    (r"^u_layer\d\.u_crossbar\.", "crossbars"),
    (r"^u_layer\d\.u_requantizer\.", "requantizers"),
    (r"^u_layer1\.", "layer-1 MAC array"),
    (r"^u_layer2\.", "layer-2 MAC array"),
    (r"^u_layer3\.", "layer-3 MAC array"),
    (r"^u_residual_out\.", "residual and output"),
    (r"^u_cfg_ring\.", "register ring"),
    (r"^(u_scheduler|u_clk_reset|u_ring_reset)\.", "scheduler and resets"),
    (r"^u_tap\.", "TAP"),
]
UNIT_PATTERNS = [(re.compile(pattern), UNIT_INDEX[name]) for pattern, name in UNIT_PATTERNS]

# Cells that repair and the clock trees insert, drawn grey whatever unit they serve
BUFFER_NAME = re.compile(r"^(hold|rebuffer|input|output|load_slew|clkbuf_|clock_port_buffer_)")

# Fill and tap cells, left out of the picture
SKIPPED_MASTER = re.compile(r"^(FILLER|TAPCELL)")

# Width of the legend beside the die (um)
LEGEND_WIDTH = 110.0

# Nets with more cells than this are control fan-out and give no hint of a unit
NET_CELL_LIMIT = 32


def log(message):
    print(f"unit_picture: {message}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("unit_picture: FAIL no cell sizes in the LEF files")
    return sizes


class Layout:
    def __init__(self):
        self.units_per_micron = None
        self.die = None
        self.names = []
        self.masters = []
        self.origins = []
        self.orientations = []
        self.index = {}
        self.nets = []


PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")
NET_END = re.compile(r" \+|;")


def read_def(path):
    layout = Layout()
    section = None
    net_header = None
    with open(path) as definition:
        for line in definition:
            text = line.strip()

            # Find the header values and the sections
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout.units_per_micron = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", text)]
                    layout.die = numbers[:4]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue

            # Keep each placed component
            if section == "components":
                match = PLACEMENT.match(text)
                if match is None:
                    if text.startswith("- "):
                        sys.exit(f"unit_picture: FAIL unplaced or unread component: {text[:120]}")
                    continue
                if SKIPPED_MASTER.match(match.group(2)):
                    continue
                name = match.group(1).replace("\\", "")
                layout.index[name] = len(layout.names)
                layout.names.append(name)
                layout.masters.append(match.group(2))
                layout.origins.append((int(match.group(3)), int(match.group(4))))
                layout.orientations.append(match.group(5))
                continue

            # Collect the cells of each net up to its first property
            if text.startswith("- "):
                net_header = text
            elif net_header is not None:
                net_header += " " + text
            else:
                continue
            end = NET_END.search(net_header)
            if end is not None:
                cells = []
                for instance, _ in NET_PIN.findall(net_header[:end.start()]):
                    cell = layout.index.get(instance.replace("\\", ""))
                    if cell is not None:
                        cells.append(cell)
                layout.nets.append(cells)
                net_header = None

    if layout.units_per_micron is None or layout.die is None:
        sys.exit(f"unit_picture: FAIL no units or die area in {path}")
    if not layout.names or not layout.nets:
        sys.exit(f"unit_picture: FAIL no components or no nets in {path}")
    return layout


def name_units(layout):
    units = [None] * len(layout.names)
    for cell, name in enumerate(layout.names):
        for pattern, unit in UNIT_PATTERNS:
            if pattern.search(name):
                units[cell] = unit
                break
    return units


def spread_units(layout, units):
    # List the small nets of each cell
    cell_nets = [[] for _ in layout.names]
    for net, cells in enumerate(layout.nets):
        if len(cells) <= NET_CELL_LIMIT:
            for cell in cells:
                cell_nets[cell].append(net)

    # Give each unnamed cell the unit that most of its named neighbours have, one wave of neighbours at a time
    wave = 0
    while True:
        votes = collections.defaultdict(collections.Counter)
        for cell, unit in enumerate(units):
            if unit is not None:
                continue
            for net in cell_nets[cell]:
                for neighbour in layout.nets[net]:
                    if units[neighbour] is not None:
                        votes[cell][units[neighbour]] += 1
        if not votes:
            break
        for cell, count in votes.items():
            units[cell] = min(count, key=lambda unit: (-count[unit], unit))
        wave += 1
    left = sum(1 for unit in units if unit is None)
    log(f"units spread over {wave} waves of neighbours, {left} cells reached by no small net")
    return [BUFFERS if unit is None else unit for unit in units]


def draw(layout, sizes, units, image, width):
    scale = layout.units_per_micron
    picture = kdb.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("units")

    # Add one layer for each unit, the macros and the die
    unit_layers = [picture.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = picture.layer(100, 0)
    die_layer = picture.layer(101, 0)
    text_layer = picture.layer(102, 0)

    # Draw the cells, and outline the macros
    macro_count = 0
    shape_counts = collections.Counter()
    for cell, master in enumerate(layout.masters):
        if master not in sizes:
            sys.exit(f"unit_picture: FAIL no LEF size for {master} ({layout.names[cell]})")
        cell_width, cell_height = (round(size * scale) for size in sizes[master])
        if layout.orientations[cell] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x, y = layout.origins[cell]
        box = kdb.Box(x, y, x + cell_width, y + cell_height)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            macro_count += 1
            continue
        unit = units[cell]
        if BUFFER_NAME.match(layout.names[cell]):
            unit = BUFFERS
        top.shapes(unit_layers[unit]).insert(box)
        shape_counts[unit] += 1
    x0, y0, x1, y1 = layout.die
    top.shapes(die_layer).insert(kdb.Box(x0, y0, x1, y1))
    for index, (name, _) in enumerate(UNITS):
        log(f"{shape_counts[index]:7d} cells  {name}")
    log(f"{macro_count:7d} macros")

    # Write the legend east of the die
    entry_height = round(10.0 * scale)
    swatch = round(6.0 * scale)
    legend_x = x1 + round(12.0 * scale)
    legend_y = y1 - swatch
    legend = [(name, unit_layers[index]) for index, (name, _) in enumerate(UNITS)] + [("SRAM macros", macro_layer)]
    for index, (name, layer) in enumerate(legend):
        y = legend_y - index * entry_height
        top.shapes(layer).insert(kdb.Box(legend_x, y, legend_x + swatch, y + swatch))
        label = kdb.Text(name, legend_x + swatch + round(3.0 * scale), y + swatch // 2)
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # Set the view, with solid unit colours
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
    for index, (_, colour) in enumerate(UNITS):
        view.insert_layer(view.end_layers(), layer_properties(index + 1, colour, colour, True))
    view.insert_layer(view.end_layers(), layer_properties(100, "#f2f2f2", "#404040", True, width=2))
    view.insert_layer(view.end_layers(), layer_properties(101, "#ffffff", "#000000", False, width=1))
    view.insert_layer(view.end_layers(), layer_properties(102, "#000000", "#000000", True))
    view.max_hier()

    # Frame the die and the legend, whose text the cell's bounding box leaves out
    margin = 4.0
    frame = kdb.DBox(x0 / scale - margin, y0 / scale - margin, x1 / scale + LEGEND_WIDTH, y1 / scale + margin)
    view.zoom_box(frame)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(image, width, height, 0, 0, 0, kdb.DBox(), False)
    log(f"wrote {image} ({width} x {height})")


def layer_properties(layer, fill, frame, solid, width=0):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    properties.transparent = False
    return properties


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF, coloured by unit.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    log(f"reading {arguments.definition}")
    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.definition)
    log(f"{len(layout.names)} cells and macros, {len(layout.nets)} nets")

    units = name_units(layout)
    named = sum(1 for unit in units if unit is not None)
    log(f"{named} cells named by unit")
    units = spread_units(layout, units)

    draw(layout, sizes, units, arguments.out, arguments.width)


if __name__ == "__main__":
    main()
