# Placement picture by clock gate

import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from unit_picture import read_lef_sizes, layer_properties

# Banks in legend order, each with the gate instances that clock it
BANKS = [
    ("MAC arrays", "#d62728", r"^u_layer\d\.u_mac_gate\."),
    ("requantizers", "#9467bd", r"^u_layer\d\.u_requantizer\.u_data_gate\."),
    ("crossbar, weight, pack, descriptors", "#ff7f0e",
     r"^u_layer\d\.u_(crossbar|weight|pack|info)_gate\."),
    ("drain registers", "#f4a582", r"^u_layer\d\.u_drain_gate\."),
    ("residual and output", "#8c564b", r"^u_residual_out\.u_\w+_gate\."),
    ("stream in", "#1f77b4", r"^u_stream_in\.u_data_gate\."),
    ("collar request words", "#bcbd22", r"\.u_access_gate\."),
    ("SRAM macro clocks", "#17becf", r"\.u_sram\.u_gate\."),
]
FREE = ("free clock", "#c7c7c7")
GATE = ("clock gates", "#000000")
BANK_PATTERNS = [re.compile(pattern) for _, _, pattern in BANKS]

PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")
NET_END = re.compile(r" \+|;")
SKIPPED_MASTER = re.compile(r"^(FILLER|TAPCELL)")
CLOCK_PIN = re.compile(r"^(CLK|clk)$")
LEGEND_WIDTH = 150.0
GATE_MARK = 2.5


def log(message):
    print(f"gate_picture: {message}", flush=True)


def read_def(path):
    cells = {}
    pins = collections.defaultdict(dict)
    nets = {}
    units = None
    die = None
    section = None
    header = None
    with open(path) as definition:
        for line in definition:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(word) for word in re.findall(r"-?\d+", text)][:4]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = PLACEMENT.match(text)
                if match is None:
                    if text.startswith("- "):
                        sys.exit(f"gate_picture: FAIL unplaced or unread component: {text[:120]}")
                    continue
                if not SKIPPED_MASTER.match(match.group(2)):
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                continue
            if text.startswith("- "):
                header = text
            elif header is not None:
                header += " " + text
            else:
                continue
            end = NET_END.search(header)
            if end is not None:
                net = header.split()[1]
                members = [(instance.replace("\\", ""), pin) for instance, pin in NET_PIN.findall(header[:end.start()])]
                nets[net] = members
                for instance, pin in members:
                    pins[instance][pin] = net
                header = None
    if units is None or die is None or not cells or not nets:
        sys.exit(f"gate_picture: FAIL no units, die, components or nets in {path}")
    return units, die, cells, pins, nets


def trace(cells, pins, nets, start):
    # Follow a gate's output through the tree's buffers and inverters to the clock pins it reaches
    sinks = []
    seen = set()
    queue = [start]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance not in cells:
                continue
            master = cells[instance][0]
            if re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                output = pins[instance].get("Y")
                if output is not None:
                    queue.append(output)
            elif CLOCK_PIN.match(pin) and not master.startswith("ICG"):
                sinks.append(instance)
    return sinks


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF, coloured by the clock gate of each.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    log(f"reading {arguments.definition}")
    sizes = read_lef_sizes(arguments.lef)
    scale, die, cells, pins, nets = read_def(arguments.definition)

    # Give each register the bank of the gate that clocks it
    bank_of = {}
    gates = []
    for name, (master, _, _, _) in cells.items():
        if not master.startswith("ICG") or "GCLK" not in pins[name]:
            continue
        bank = next((index for index, pattern in enumerate(BANK_PATTERNS) if pattern.search(name)), None)
        if bank is None:
            sys.exit(f"gate_picture: FAIL clock gate {name} belongs to no bank")
        gates.append(name)
        for sink in trace(cells, pins, nets, pins[name]["GCLK"]):
            bank_of[sink] = bank
    counts = collections.Counter(bank_of.values())
    for index, (label, _, _) in enumerate(BANKS):
        log(f"{counts[index]:7d} clock pins  {label}")
    log(f"{len(gates):7d} clock gates")
    if not gates or not bank_of:
        sys.exit("gate_picture: FAIL no clock gate or no gated register found")

    # Draw registers by bank, other registers grey, and each gate as a black mark
    picture = kdb.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("gates")
    layers = [picture.layer(index + 1, 0) for index in range(len(BANKS) + 2)]
    free_layer, gate_layer = layers[-2], layers[-1]
    macro_layer = picture.layer(100, 0)
    die_layer = picture.layer(101, 0)
    text_layer = picture.layer(102, 0)
    free_count = 0
    for name, (master, x, y, orientation) in cells.items():
        if master not in sizes:
            sys.exit(f"gate_picture: FAIL no LEF size for {master} ({name})")
        width, height = (round(size * scale) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
        elif name in bank_of:
            top.shapes(layers[bank_of[name]]).insert(box)
        elif re.match(r"^(S?DFF|DFF|SDF|DHL|DLL)", master):
            top.shapes(free_layer).insert(box)
            free_count += 1
    mark = round(GATE_MARK * scale)
    for name in gates:
        _, x, y, _ = cells[name]
        top.shapes(gate_layer).insert(kdb.Box(x - mark, y - mark, x + mark, y + mark))
    log(f"{free_count:7d} registers on the free clock")
    x0, y0, x1, y1 = die
    top.shapes(die_layer).insert(kdb.Box(x0, y0, x1, y1))

    # Write the legend east of the die
    legend = [(label, layers[index], colour) for index, (label, colour, _) in enumerate(BANKS)]
    legend += [(FREE[0], free_layer, FREE[1]), (GATE[0], gate_layer, GATE[1]), ("SRAM macros", macro_layer, None)]
    entry_height = round(10.0 * scale)
    swatch = round(6.0 * scale)
    legend_x = x1 + round(12.0 * scale)
    legend_y = y1 - swatch
    for index, (label, layer, _) in enumerate(legend):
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
    for index, (_, colour, _) in enumerate(BANKS):
        view.insert_layer(view.end_layers(), layer_properties(index + 1, colour, colour, True))
    view.insert_layer(view.end_layers(), layer_properties(len(BANKS) + 1, FREE[1], FREE[1], True))
    view.insert_layer(view.end_layers(), layer_properties(len(BANKS) + 2, GATE[1], GATE[1], True))
    view.insert_layer(view.end_layers(), layer_properties(100, "#f2f2f2", "#404040", True, width=2))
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
