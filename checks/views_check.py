# Hand-off view check

import argparse
import collections
import fnmatch
import gzip
import os
import re
import sys

import klayout.db as db

TOP = "hdc_engine"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "bist", "scan_shift", "scan_capture")
CLOCKS = ("clk", "ring_clk", "tck")

# Pins by edge and layer, as the floorplan places them
# A south group may also give its span as shares of the die width, or a half width in um about the centre.
PIN_PLACES = [
    ("s_axis_*", "west", "M4", None),
    ("m_axis_*", "east", "M4", None),
    ("ring_clk ring_rst_n ring_in_*", "south", "M5", (0.02, 0.20)),
    ("tck trst_n tms tdi tdo", "south", "M5", (0.22, 0.28)),
    ("scan_in*", "south", "M5", (0.30, 0.46)),
    ("clk rst_n", "south", "M5", 6.0),
    ("scan_en scan_out*", "south", "M5", (0.54, 0.72)),
    ("ring_out_*", "south", "M5", (0.80, 0.98)),
]
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_LAYERS = ("M8", "M9")
M7_RESERVED_SHARE = 1.0 / 3.0

# Largest optimism of the model over the block that is taken as equal, in ps
# Liberty gives each port one lumped load, where the block's ports drive a wire first, so the port drivers' delays and
# slews come out a little different around the model. That moved the figures by up to 1.7 ps. Every difference is
# printed.
MODEL_TOLERANCE = 2.0

# Commands that a resolved mode constraint file may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
}
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "PRECORNER", "POSTCORNER")
REFERENCE_PIN = re.compile(r"\s*-reference_pin \[get_pins \{[^}]*\}\]")
MACHINE_PATH = re.compile(r"(?<![\w.])(/opt|/work|/var|/tmp|/home|/root|/usr|/mnt|build/)\b")

failures = []


def log(message):
    print(f"views_check: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"views_check: FAIL {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def statements(text):
    return [line.strip() for line in text.replace("\\\n", " ").split("\n")]


def expand_ports(declarations):
    bits = {}
    for direction, high, low, name in declarations:
        if high:
            first, last = sorted((int(high), int(low)))
            for index in range(first, last + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# Read the kit's LEF classes, to tell physical-only cells, and the pins of its blocks
def read_kit(platform):
    classes = {}
    block_pins = {}
    lef_folder = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_folder)):
        if not name.endswith(".lef"):
            continue
        text = read_text(os.path.join(lef_folder, name))
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            classes[macro] = " ".join(kind.group(1).split()) if kind else "CORE"
            if classes[macro].startswith("BLOCK"):
                block_pins[macro] = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
    return classes, block_pins


# Read the layout's die, M7 bands and M7 tracks
def read_layout(path):
    layout = {"bands": []}
    units = 1000.0
    with open(path) as source:
        in_blockages = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M7":
                layout["m7_tracks"] = (float(words[2]) / units, int(words[4]), float(words[6]) / units)
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:3] == ["-", "LAYER", "M7"]:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                layout["bands"].append((numbers[0], numbers[2]))
    for key in ("die", "m7_tracks"):
        if key not in layout:
            fail(f"{path} gives no {key}")
    return layout


# Write the wrapper that the model is timed in, with the block's port constraints
def prepare(views, work):
    os.makedirs(work, exist_ok=True)
    text = read_text(os.path.join(views, f"{TOP}.v"))
    sdc = read_text(os.path.join(views, f"{TOP}_func.sdc"))
    if text is None or sdc is None:
        return
    head = text[:text.index(";", text.index(f"module {TOP}")) + 1]
    body = text[len(head):text.find("\n wire ")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", body, re.M)
    lines = [f"module {TOP}_wrapper ({', '.join(name for _, _, _, name in declarations)});"]
    for direction, high, low, name in declarations:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, _, name in declarations)
    lines += [f"  {TOP} u_block ({connections});", "endmodule", ""]
    with open(os.path.join(work, "wrapper.v"), "w") as target:
        target.write("\n".join(lines))

    # Keep what the block's constraints set at its ports
    # Objects inside the block are dropped, and port delays count from the clock at its port. Bounds between clocks
    # are dropped too, because they serve crossings inside the block and would take the clock port's delay off the
    # few port paths that start on one clock and end on another. The global derates stay and scale the model's delays,
    # as they will at the top, because the model holds nominal delays and checks that carry the block's derates.
    kept = []
    for statement in statements(sdc):
        words = statement.split()
        if not words or words[0].startswith("#") or words[0] == "current_design":
            continue
        if words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path") and \
                "get_clocks" in statement:
            continue
        statement = REFERENCE_PIN.sub("", statement)
        if not re.search(r"get_(pins|cells|lib_cells|nets)", statement):
            kept.append(statement)
    with open(os.path.join(work, "wrapper.sdc"), "w") as target:
        target.write("\n".join(kept) + "\n")
    log(f"wrapper of {len(declarations)} ports and {len(kept)} port constraints in {work}")


def check_inventory(views):
    log("inventory")
    names = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}.gds", f"{TOP}.scan_chains", f"{TOP}_interface.rst",
             f"{TOP}_test.rst"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(views, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            log(f"  {name:32s} {os.path.getsize(path):>12,d} bytes")
        else:
            fail(f"view {name} is missing or empty")


def check_netlist(views, kit_classes):
    log("netlist")
    text = read_text(os.path.join(views, f"{TOP}.v"))
    if text is None:
        return None
    modules = re.findall(r"^module (\S+)", text, re.M)
    if modules != [TOP]:
        fail(f"the netlist holds modules {modules}, not {TOP} alone")
    ports = expand_ports(re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(\S+);", text, re.M))
    instances = re.findall(r"^ (\w+) +(\\\S+ |\S+) +\(", text, re.M)
    cells = collections.Counter(cell for cell, _ in instances if cell not in ("wire", "input", "output", "inout"))
    physical = sorted(cell for cell in cells if kit_classes.get(cell, "CORE").split()[-1] in PHYSICAL_CLASSES)
    unknown = sorted(cell for cell in cells if cell not in kit_classes)
    if physical:
        fail(f"the netlist places physical-only cells: {', '.join(physical[:5])}")
    if unknown:
        fail(f"the netlist places cells that no kit LEF defines: {', '.join(unknown[:5])}")
    connections = collections.Counter(re.findall(r"\.\w+\(([^()\s]+)\s*\)", text))
    log(f"  {sum(cells.values())} instances of {len(cells)} cells, {len(ports)} port bits, {len(wires)} wires")
    return {"ports": ports, "wires": wires, "cells": cells, "connections": connections,
            "instances": {unescape(name) for _, name in instances}}


def check_spef(views, netlist):
    log("parasitics")
    path = os.path.join(views, f"{TOP}.spef")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return
    names = {}
    nets = set()
    design = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            if section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(unescape(names.get(key, key)))
    if design != TOP:
        fail(f"the SPEF describes {design}, not {TOP}")
    if netlist is None:
        return
    netlist_nets = netlist["wires"] | set(netlist["ports"])
    strangers = sorted(nets - netlist_nets)
    # A net with one pin has no wire, and no parasitics.
    loaded = {net for net in netlist_nets
              if netlist["connections"].get(net, 0) + (1 if net in netlist["ports"] else 0) >= 2}
    missing = sorted(loaded - nets)
    if strangers:
        fail(f"the SPEF names nets that the netlist lacks ({len(strangers)}, first {strangers[:3]})")
    if missing:
        fail(f"the SPEF lacks nets of the netlist ({len(missing)}, first {missing[:3]})")
    log(f"  {len(nets)} nets, named as in the netlist; {len(netlist_nets) - len(nets)} nets with one pin have none")


def check_sdc(views, netlist):
    log("mode constraints")
    for mode in MODES:
        path = os.path.join(views, f"{TOP}_{mode}.sdc")
        text = read_text(path)
        if text is None:
            continue
        commands = collections.Counter()
        for number, statement in enumerate(statements(text), 1):
            if not statement or statement.startswith("#"):
                continue
            command = statement.split()[0]
            commands[command] += 1
            if command not in SDC_COMMANDS:
                fail(f"{path}: statement {number} is not resolved: {statement[:60]}")
        for number, line in enumerate(text.split("\n"), 1):
            if MACHINE_PATH.search(line):
                fail(f"{path}:{number} names a path of this machine: {line.strip()[:60]}")
        clocks = set(re.findall(r"create_clock -name (\S+)", text))
        if clocks != set(CLOCKS):
            fail(f"{path} creates the clocks {sorted(clocks)}, not {list(CLOCKS)}")
        if netlist is not None:
            for port in set(re.findall(r"get_ports \{([^}]+)\}", text)) - set(netlist["ports"]):
                fail(f"{path} names port {port}, which the netlist lacks")
            for pin in set(re.findall(r"get_pins \{([^}]+)\}", text)):
                if pin.rsplit("/", 1)[0] not in netlist["instances"]:
                    fail(f"{path} names pin {pin}, whose instance the netlist lacks")
        log(f"  {mode}: {sum(commands.values())} statements, clocks {' '.join(sorted(clocks))}")


def parse_lef(text):
    macro = {"pins": {}, "obs": collections.defaultdict(list)}
    found = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not found:
        return None
    macro["name"] = found.group(1)
    body = found.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = collections.defaultdict(list)
        layer = None
        for words in (line.split() for line in pin.group(2).split("\n")):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[layer].append(tuple(float(word) for word in words[1:5]))
        macro["pins"][pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    layer = None
    for words in (line.split() for line in (obs.group(1) if obs else "").split("\n")):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            macro["obs"][layer].append(tuple(float(word) for word in words[1:5]))
    return macro


def region(rects):
    result = db.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))
    return result.merged()


def check_lef(views, netlist, layout):
    log("abstract")
    text = read_text(os.path.join(views, f"{TOP}.lef"))
    if text is None:
        return
    macro = parse_lef(text)
    if macro is None or macro["name"] != TOP:
        fail(f"the abstract holds no macro {TOP}")
        return
    die = layout.get("die")
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        fail(f"the abstract is {macro['size']} um, the die {width:.3f} x {height:.3f} um")
    else:
        log(f"  macro {TOP}, {width:.3f} x {height:.3f} um as the die")

    # Compare the pins with the netlist's ports
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if netlist is not None:
        for name in sorted(set(netlist["ports"]) - set(signal_pins)):
            fail(f"the abstract has no pin {name}")
        for name in sorted(set(signal_pins) - set(netlist["ports"])):
            fail(f"the abstract has pin {name}, which the netlist lacks")

    # Check each pin's edge, layer and place
    edges = {"west": lambda r: r[0] <= die[0] + 1e-6, "east": lambda r: r[2] >= die[2] - 1e-6,
             "south": lambda r: r[1] <= die[1] + 1e-6, "north": lambda r: r[3] >= die[3] - 1e-6}
    placed = collections.Counter()
    for name, pin in sorted(signal_pins.items()):
        base = name.split("[")[0]
        rule = next((rule for rule in PIN_PLACES if any(fnmatch.fnmatch(base, pattern) or fnmatch.fnmatch(name, pattern)
                                                         for pattern in rule[0].split())), None)
        if rule is None:
            fail(f"pin {name} has no place in the floorplan")
            continue
        _, edge, layer, span = rule
        rects = [rect for layer_rects in pin["shapes"].values() for rect in layer_rects]
        if set(pin["shapes"]) != {layer} or not rects:
            fail(f"pin {name} is on {sorted(pin['shapes'])}, not {layer}")
            continue
        if not all(edges[edge](rect) for rect in rects):
            fail(f"pin {name} is not on the {edge} edge")
            continue
        if span is not None:
            centre = (rects[0][0] + rects[0][2]) / 2.0
            if isinstance(span, tuple):
                low, high = die[0] + span[0] * width, die[0] + span[1] * width
            else:
                low, high = die[0] + width / 2.0 - span, die[0] + width / 2.0 + span
            if not low <= centre <= high:
                fail(f"pin {name} at x {centre:.3f} um lies outside {low:.2f} to {high:.2f} um")
                continue
        placed[f"{edge} {layer}"] += 1
    log(f"  signal pins: {', '.join(f'{count} {place}' for place, count in sorted(placed.items()))}")

    # Check the power pins
    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        if pin is None:
            fail(f"the abstract has no {net} pin")
            continue
        for layer in POWER_LAYERS:
            if not pin["shapes"].get(layer):
                fail(f"the {net} pin has no {layer} shape")
        counts = [f"{len(rects)} on {layer}" for layer, rects in sorted(pin["shapes"].items())]
        log(f"  {net}: {', '.join(counts)}")
    if "VDD" in macro["pins"] and "VSS" in macro["pins"]:
        for layer in POWER_LAYERS:
            overlap = region(macro["pins"]["VDD"]["shapes"].get(layer, [])) & \
                region(macro["pins"]["VSS"]["shapes"].get(layer, []))
            if not overlap.is_empty():
                fail(f"VDD and VSS pins overlap on {layer}")

    # Check the M7 reserve
    bands = sorted(layout["bands"])
    origin, count, step = layout["m7_tracks"]
    tracks = [origin + k * step for k in range(count)]
    reserved = sum(1 for x in tracks if any(x1 <= x <= x2 for x1, x2 in bands))
    if reserved < M7_RESERVED_SHARE * len(tracks):
        fail(f"the layout reserves {reserved} of {len(tracks)} M7 tracks, under a third")
    band_region = region([(x1, die[1], x2, die[3]) for x1, x2 in bands])
    m7_shapes = region(macro["obs"].get("M7", []) +
                       [rect for pin in macro["pins"].values() for rect in pin["shapes"].get("M7", [])])
    intruding = m7_shapes & band_region
    if not intruding.is_empty():
        box = intruding.bbox()
        fail(f"M7 shapes of the abstract lie in the reserved bands, over {intruding.area() / 1e6:.3f} um2 "
             f"within x {box.left / 1000:.3f} to {box.right / 1000:.3f} um")
    log(f"  {len(bands)} M7 bands hold {reserved} of {len(tracks)} tracks ({100.0 * reserved / len(tracks):.1f}%), "
        f"{'free' if intruding.is_empty() else 'not free'} of obstructions")

    # Check that the obstructions cover the rest
    die_region = region([die])
    for layer in SIGNAL_LAYERS + POWER_LAYERS:
        expected = die_region - band_region if layer == "M7" else die_region
        open_area = expected - region(macro["obs"].get(layer, []))
        if not open_area.is_empty():
            fail(f"the obstructions leave {open_area.area() / 1e6:.3f} um2 of {layer} open outside the bands")
    log(f"  obstructions cover {' '.join(SIGNAL_LAYERS + POWER_LAYERS)} but the M7 bands")


def parse_liberty(text):
    cell = re.search(r'\n  cell \("?(\w+)"?\) \{(.*)', text, re.S)
    if not cell:
        return None
    pins = {}
    for found in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', cell.group(2), re.S):
        body = found.group(2)
        pins[found.group(1)] = {
            "direction": re.search(r"direction : (\w+);", body).group(1),
            "clock": re.search(r"clock : true;", body) is not None,
            "arcs": re.findall(r'related_pin : "([^"]+)";\s*\n\s*timing_type : (\w+);', body),
            "kinds": re.findall(r"timing_type : (\w+);", body),
        }
    area = re.search(r"\n    area : ([\d.]+);", cell.group(2))
    return {"name": cell.group(1), "pins": pins, "area": float(area.group(1)) if area else None}


def check_liberty(views, netlist, layout):
    log("timing models")
    die = layout.get("die")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for corner in CORNERS:
        path = os.path.join(views, f"{TOP}_{corner}.lib")
        text = read_text(path)
        if text is None:
            continue
        model = parse_liberty(text)
        if model is None or model["name"] != TOP:
            fail(f"{path} holds no cell {TOP}")
            continue
        pins = model["pins"]
        if netlist is not None:
            for name in sorted(set(netlist["ports"]) - set(pins)):
                fail(f"{path} has no pin {name}")
            for name in sorted(set(pins) - set(netlist["ports"]) - {"VDD", "VSS"}):
                fail(f"{path} has pin {name}, which the netlist lacks")
        without = sorted(name for name, pin in pins.items() if not pin["kinds"] and name not in ("VDD", "VSS"))
        for name in without:
            fail(f"{path}: port {name} has no arc or check")
        for clock in CLOCKS:
            if clock not in pins or not pins[clock]["clock"]:
                fail(f"{path}: {clock} is not a clock pin")
        if model["area"] is None or abs(model["area"] - die_area) > 0.01:
            fail(f"{path}: area {model['area']} um2, the die {die_area:.3f} um2")
        arcs = sum(len(pin["kinds"]) for pin in pins.values())
        log(f"  {corner}: {len(pins)} pins, {arcs} timing groups, every port with one" if not without else
            f"  {corner}: {len(pins)} pins, {len(without)} without a timing group")


def check_gds(views, netlist, kit_classes, block_pins):
    log("layout")
    path = os.path.join(views, f"{TOP}.gds")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"the GDS has top cells {tops}, not {TOP}")
        return
    top = layout.top_cell()
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    if netlist is not None:
        for cell, count in sorted(netlist["cells"].items()):
            if placed.get(cell, 0) != count:
                fail(f"the GDS places {placed.get(cell, 0)} {cell}, the netlist {count}")
        extra = sorted(cell for cell in placed if cell not in netlist["cells"] and not cell.startswith("VIA_")
                       and kit_classes.get(cell, "").split()[-1:] not in (["SPACER"], ["WELLTAP"]))
        for cell in extra:
            fail(f"the GDS places {cell}, which is neither in the netlist nor a fill or tap cell")

    # Check that each macro carries its LEF pins
    macros = sorted(cell for cell in placed if kit_classes.get(cell, "").startswith("BLOCK"))
    for name in macros:
        cell = layout.cell(name)
        labels = {shape.text_string for index in layout.layer_indexes() for shape in cell.shapes(index).each()
                  if shape.is_text()}
        pin_shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes()
                         if layout.get_info(index).datatype == 251)
        if cell.is_empty() or pin_shapes == 0:
            fail(f"macro {name} is empty in the GDS, without its LEF pins")
            continue
        unlabelled = sorted(block_pins.get(name, set()) - labels)
        if unlabelled:
            fail(f"macro {name} in the GDS lacks {len(unlabelled)} of its LEF pins, first {unlabelled[:3]}")
        log(f"  {name}: {pin_shapes} pin shapes, {len(labels)} of {len(block_pins.get(name, ()))} LEF pins labelled")
    log(f"  top {TOP}, {sum(placed.values())} instances of {len(placed)} cells, "
        f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")


# Compare the model with the block, port by port
def read_table(path):
    rows = {}
    text = read_text(path)
    for line in (text or "").strip().split("\n"):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}: unreadable line {line[:60]}")
            continue
        rows[(fields[0], fields[2], fields[3])] = fields
    return rows


def check_timing(work):
    log("timing models against the block")
    for corner in CORNERS:
        block = read_table(os.path.join(work, f"block_func_{corner}.tsv"))
        shift = read_table(os.path.join(work, f"block_scan_shift_{corner}.tsv"))
        model = read_table(os.path.join(work, f"model_{corner}.tsv"))
        if not block or not model:
            fail(f"no port timing at {corner}")
            continue

        # Take the scan shift figures for ports that the functional mode holds still
        held = {key[0] for key in block} - {key[0] for key, fields in block.items() if fields[6] != "-"}
        from_shift = set()
        for key in list(block):
            if key[0] in held and key in shift and shift[key][6] != "-":
                block[key] = shift[key]
                from_shift.add(key[0])
        if from_shift:
            log(f"  {corner}: {len(from_shift)} ports timed in scan shift, which the functional mode holds still")

        groups = {}
        timed = set()
        for key, fields in sorted(block.items()):
            name, kind, edge = key
            direction = fields[1]
            if fields[6] == "-":
                continue
            timed.add(name)
            found = model.get(key)
            if found is None or found[6] == "-":
                fail(f"{corner}: the model has no {kind} path at {name} ({edge}), where the block has one")
                continue
            block_figure, model_figure = float(fields[6]), float(found[6])
            later_is_better = (direction == "input") == (kind == "setup")
            optimism = model_figure - block_figure if later_is_better else block_figure - model_figure
            if optimism > MODEL_TOLERANCE:
                fail(f"{corner}: the model is {optimism:.2f} ps more optimistic than the block at {name} {kind} "
                     f"({edge}): block {block_figure:.2f} ps, model {model_figure:.2f} ps")
            group = (re.sub(r"\[\d+\]", "[*]", name), kind)
            entry = (optimism, name, edge, block_figure, model_figure, float(fields[7]))
            if group not in groups or entry[0] > groups[group][0]:
                groups[group] = entry
        for name in sorted({key[0] for key in block} - timed):
            log(f"  {corner}: {name} has no path in the block in either mode, so its arcs are not compared")

        log(f"  {corner}: worst of each port group, in ps (figure: latest or earliest arrival the port takes or "
            f"gives; difference: model over block, positive where the model is optimistic)")
        log(f"  {'port':18s} {'check':6s} {'worst port':22s} {'block':>10s} {'model':>10s} {'difference':>10s} "
            f"{'block slack':>11s}")
        for (group, kind), (optimism, name, edge, block_figure, model_figure, slack) in sorted(groups.items()):
            log(f"  {group:18s} {kind:6s} {name + ' ' + edge:22s} {block_figure:10.2f} {model_figure:10.2f} "
                f"{optimism:10.2f} {slack:11.2f}")
        worst = max(groups.values()) if groups else None
        if worst:
            log(f"  {corner}: largest optimism {worst[0]:.2f} ps at {worst[1]}, bound {MODEL_TOLERANCE:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and checks them.")
    parser.add_argument("stage", choices=("prepare", "check"))
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", help="final DEF, for the die and the M7 bands")
    parser.add_argument("--platform", help="the kit's platform folder")
    args = parser.parse_args()

    if args.stage == "prepare":
        prepare(args.views, args.work)
    else:
        if not args.layout or not args.platform:
            parser.error("check needs --layout and --platform")
        kit_classes, block_pins = read_kit(args.platform)
        layout = read_layout(args.layout)
        check_inventory(args.views)
        netlist = check_netlist(args.views, kit_classes)
        check_spef(args.views, netlist)
        check_sdc(args.views, netlist)
        if "die" in layout and "m7_tracks" in layout:
            check_lef(args.views, netlist, layout)
            check_liberty(args.views, netlist, layout)
        check_gds(args.views, netlist, kit_classes, block_pins)
        check_timing(args.work)

    if failures:
        log(f"FAIL {len(failures)} problems")
        sys.exit(1)
    log(f"PASS {args.stage}")


if __name__ == "__main__":
    main()
