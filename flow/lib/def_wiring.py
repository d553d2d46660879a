# Routed DEF: cells, pins and wiring as shapes

import re

# Default wire width of each routing layer, in DEF units; the clock rule doubles only the spacing
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
HORIZONTAL = {"M2", "M4", "M6", "M8"}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def plain(name):
    return name.replace("\\", "")


def overlap(first, second):
    """Boxes that overlap or touch."""
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_lef_vias(path, units=1000):
    """Fixed vias of a technology LEF as {name: [(layer, box)]}."""
    vias = {}
    name = None
    layer = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*VIA (\S+)", line)
            if found and not line.strip().startswith("VIARULE"):
                name = found.group(1)
                vias[name] = []
                continue
            if name and re.match(rf"\s*END {re.escape(name)}\b", line):
                name = None
                continue
            found = re.match(r"\s*LAYER (\S+)", line)
            if found and name:
                layer = found.group(1)
            found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if found and name:
                box = tuple(round(float(value) * units) for value in found.groups())
                vias[name].append((layer, box))
    return vias


def read_macros(paths, units=1000):
    """Size and signal pin shapes of every cell: {master: {"size": (w, h), "pins": {pin: [(layer, box)]}}}."""
    macros = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                    macros[master] = {"size": (0, 0), "pins": {}}
                    pin = None
                    continue
                if not master:
                    continue
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found:
                    macros[master]["size"] = (round(float(found.group(1)) * units), round(float(found.group(2)) * units))
                found = re.match(r"\s*PIN (\S+)", line)
                if found:
                    pin = found.group(1)
                if re.match(r"\s*OBS\b", line):
                    pin = None
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if found and pin and pin not in ("VDD", "VSS"):
                    box = tuple(round(float(value) * units) for value in found.groups())
                    macros[master]["pins"].setdefault(pin, []).append((layer, box))
    return macros


def place_box(box, origin, orient, size):
    """A cell-relative box in the layout, for the orientations that rows use."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} is not a row orientation")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


class Layout:
    """The sections of a routed DEF that an ECO on its wiring reads."""

    def __init__(self, path, lef_vias):
        with open(path) as stream:
            self.text = stream.read()
        self.vias = dict(lef_vias)
        self.read_vias()
        self.components = {}
        start = self.text.index("\nCOMPONENTS ")
        end = self.text.index("\nEND COMPONENTS", start)
        pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
        for name, master, x, y, orient in pattern.findall(self.text, start, end):
            self.components[plain(name)] = (master, (int(x), int(y)), orient)
        self.head, self.entries, self.tail = split_nets(self.text)
        self.nets = {}
        for position, entry in enumerate(self.entries):
            self.nets[entry_name(entry)] = position

    def read_vias(self):
        start = self.text.find("\nVIAS ")
        if start < 0:
            return
        end = self.text.index("\nEND VIAS", start)
        for entry in re.findall(r"^\s*- (\S+) (.*?);", self.text[start:end], re.M | re.S):
            name, body = entry
            shapes = [(layer, tuple(int(value) for value in numbers))
                      for layer, *numbers in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
            if not shapes:
                # A generated via array: its cut rows and enclosures are not needed here, only its metal extent
                found = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+)"
                                  r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:.*ROWCOL (\d+) (\d+))?", body, re.S)
                if not found:
                    raise SystemExit(f"def_wiring: via {name} is not read")
                cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rows, columns = found.groups()
                rows, columns = int(rows or 1), int(columns or 1)
                width = columns * int(cut_x) + (columns - 1) * int(space_x)
                height = rows * int(cut_y) + (rows - 1) * int(space_y)
                half_w, half_h = width // 2, height // 2
                shapes = [(cut, (-half_w, -half_h, half_w, half_h)),
                          (bottom, (-half_w - int(bx), -half_h - int(by), half_w + int(bx), half_h + int(by))),
                          (top, (-half_w - int(tx), -half_h - int(ty), half_w + int(tx), half_h + int(ty)))]
            self.vias[name] = shapes

    def connections(self, net):
        entry = self.entries[self.nets[net]]
        header = entry.partition("+ ROUTED")[0]
        return [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+ USE")[0])
                if inst != "PIN"]

    def pin_shapes(self, macros, inst, pin):
        master, origin, orient = self.components[inst]
        cell = macros[master]
        return [(layer, place_box(box, origin, orient, cell["size"])) for layer, box in cell["pins"][pin]]

    def elements(self, net, keep=True):
        """The wiring of a net as elements, each with its statement and its shapes; kept ones are the same objects."""
        cache = self.__dict__.setdefault("cache", {})
        if net in cache:
            return cache[net]
        entry = self.entries[self.nets[net]]
        _, routed, wiring = entry.partition("+ ROUTED")
        elements = []
        if routed:
            elements = wiring_elements("+ ROUTED" + wiring.rstrip().rstrip(";"), self.vias, wide="NONDEFAULTRULE" in entry)
        if keep:
            cache[net] = elements
        return elements


def split_nets(text):
    """The text before NETS, the net entries in order, and the text after."""
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    body = text[text.index("\n", start) + 1:end]
    entries = re.findall(r"\s*- .*?;\s*\n", body, re.S)
    if sum(len(entry) for entry in entries) != len(body):
        raise SystemExit("def_wiring: the NETS section did not split into whole entries")
    return text[:start], entries, text[end:]


def entry_name(entry):
    return plain(entry.split()[1])


def wiring_elements(wiring, vias, wide=False):
    statements = re.split(r"\s(?=(?:\+ ROUTED|NEW) )", " " + wiring.strip())
    elements = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?(?:TAPERRULE\s+\S+\s+)?(.*)", statement)
        if not found:
            raise SystemExit(f"def_wiring: unread wiring statement: {statement}")
        layer, rest = found.groups()
        body = rest.split("RECT")[0]
        points = re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)", body)
        via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", body)
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not points or len(points) > 2:
            raise SystemExit(f"def_wiring: a wiring statement of {len(points)} points: {statement}")
        x, y = int(points[0][0]), int(points[0][1])
        if patch:
            dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
            elements.append({"text": statement, "kind": "patch", "layer": layer,
                             "shapes": [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))]})
            continue
        if len(points) == 2:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            half = WIDTHS[layer] // 2
            first = int(points[0][2]) if points[0][2] else half
            second = int(points[1][2]) if points[1][2] else half
            if x == x2:
                low, high = (first, second) if y <= y2 else (second, first)
                box = (x - half, min(y, y2) - low, x + half, max(y, y2) + high)
            elif y == y2:
                low, high = (first, second) if x <= x2 else (second, first)
                box = (min(x, x2) - low, y - half, max(x, x2) + high, y + half)
            else:
                raise SystemExit(f"def_wiring: a diagonal wire: {statement}")
            text = statement[:statement.rindex(")") + 1] if via else statement
            ends = [(layer, (px - half, py - half, px + half, py + half)) for px, py in ((x, y), (x2, y2))]
            elements.append({"text": text, "kind": "wire", "layer": layer, "shapes": [(layer, box)], "ends": ends})
            x, y = x2, y2
        if via:
            name = via.group(1)
            if name not in vias:
                raise SystemExit(f"def_wiring: via {name} has no definition")
            shapes = [(via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for via_layer, box in vias[name]]
            prefix = "+ ROUTED" if statement.startswith("+ ROUTED") and len(points) == 1 else "NEW"
            elements.append({"text": f"{prefix} {layer} ( {x} {y} ) {name}", "kind": "via", "layer": layer,
                             "shapes": shapes})
        elif len(points) == 1:
            raise SystemExit(f"def_wiring: a wiring statement with one point and no via: {statement}")
    return elements


def touches(first, second):
    for layer, box in first:
        for other_layer, other_box in second:
            if layer == other_layer and overlap(box, other_box):
                return True
    return False


def near(first, second, margin):
    for layer, box in first:
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for _, other in second:
            if overlap(grown, other):
                return True
    return False


def cut_back(elements, kept_pins, lost_pins, new_pins=(), margin=1000):
    """The elements that remain once the pieces that only led to the lost pins are taken out, and those taken out.

    Every element that touches a lost pin goes, since it would join the pin to the net. Then, starting beside those,
    a wire goes once one of its ends meets nothing, a via once one of its pads meets nothing, and a patch once it meets
    nothing; a kept pin counts as something. Wiring within the margin of a pin that the net gains stays, since the new
    pin joins the net there. What remains must be one piece, with the kept pins as bridges.
    """
    count = len(elements)
    links = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if touches(elements[first]["shapes"], elements[second]["shapes"]):
                links[first].add(second)
                links[second].add(first)
    anchored = [touches(element["shapes"], kept_pins) for element in elements]
    on_lost = [index for index in range(count) if touches(elements[index]["shapes"], lost_pins)]
    if lost_pins and not on_lost:
        raise SystemExit("def_wiring: no wire reaches a lost pin")
    for index in on_lost:
        if anchored[index]:
            raise SystemExit(f"def_wiring: {elements[index]['text']} touches both a kept and a lost pin")
    removed = set(on_lost)
    guarded = [near(element["shapes"], new_pins, margin) for element in elements]

    def meets(index, parts):
        """Whether every part of the element touches a kept pin or another element that remains."""
        for part in parts:
            if touches([part], kept_pins):
                continue
            if not any(touches([part], elements[other]["shapes"]) for other in links[index] if other not in removed):
                return False
        return True

    queue = [other for index in on_lost for other in links[index]]
    while queue:
        index = queue.pop()
        if index in removed or guarded[index]:
            continue
        element = elements[index]
        if element["kind"] == "wire":
            parts = element["ends"]
        elif element["kind"] == "via":
            metals = [shape for shape in element["shapes"] if shape[0].startswith("M")]
            parts = metals
        else:
            parts = element["shapes"]
        if meets(index, parts):
            continue
        removed.add(index)
        queue.extend(other for other in links[index] if other not in removed)

    # Check that the remaining wiring, with the kept pins as bridges, is one piece
    remaining = [index for index in range(count) if index not in removed]
    nodes = [elements[index]["shapes"] for index in remaining] + [[shape] for shape in kept_pins]
    piece = list(range(len(nodes)))

    def root(node):
        while piece[node] != node:
            piece[node] = piece[piece[node]]
            node = piece[node]
        return node

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if touches(nodes[first], nodes[second]):
                piece[root(first)] = root(second)
    pieces = {root(node) for node in range(len(remaining))}
    if len(pieces) > 1:
        raise SystemExit(f"def_wiring: the wiring falls into {len(pieces)} pieces once cut back")
    return [element for index, element in enumerate(elements) if index not in removed], \
        [element for index, element in enumerate(elements) if index in removed]


def wiring_text(elements):
    if not elements:
        return ""
    statements = [element["text"] for element in elements]
    first = statements[0]
    first = "+ ROUTED " + re.sub(r"^(?:\+ ROUTED|NEW)\s+", "", first)
    rest = ["NEW " + re.sub(r"^(?:\+ ROUTED|NEW)\s+", "", statement) for statement in statements[1:]]
    return "\n      ".join([first] + rest)


def special_wiring(elements):
    """Wiring elements written as special wiring, with explicit widths and end extensions, to be held while the router
    runs. A patch becomes a wire along its layer's direction, flush at its ends, and an odd width grows by a unit."""
    out = []
    for element in elements:
        statement = re.sub(r"^(?:\+ ROUTED|NEW)\s+", "", element["text"])
        layer = statement.split()[0]
        width = WIDTHS[layer]
        body = statement.split("RECT")[0]
        points = re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)", body)
        via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", body)
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        x, y = int(points[0][0]), int(points[0][1])
        if patch:
            dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
            if layer in HORIZONTAL:
                middle = y + (dy0 + dy1) // 2
                height = (dy1 - dy0 + 1) // 2 * 2
                out.append(f"{layer} {height} ( {x + dx0} {middle} 0 ) ( {x + dx1} * 0 )")
            else:
                middle = x + (dx0 + dx1) // 2
                height = (dx1 - dx0 + 1) // 2 * 2
                out.append(f"{layer} {height} ( {middle} {y + dy0} 0 ) ( * {y + dy1} 0 )")
        elif len(points) > 1:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            first = points[0][2] or str(width // 2)
            second = points[1][2] or str(width // 2)
            text = f"{layer} {width} ( {x} {y} {first} ) ( {x2} {y2} {second} )"
            if via:
                text += f" {via.group(1)}"
            out.append(text)
        else:
            out.append(f"{layer} {width} ( {x} {y} ) {via.group(1)}")
    return out


def contained(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]
