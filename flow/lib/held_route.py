# Held-wire routing: scratch layout and splice

import argparse
import re

parser = argparse.ArgumentParser(description="Hold every released wire while the router runs, and splice the result")
commands = parser.add_subparsers(dest="command", required=True)
hold = commands.add_parser("hold", help="write a layout in which every net but those to route is special")
hold.add_argument("--def", dest="layout", required=True)
hold.add_argument("--nets", required=True, help="file of the nets to route, one a line as KIND NAME")
hold.add_argument("--out", required=True)
splice = commands.add_parser("splice", help="copy the routed nets' wiring into the layout")
splice.add_argument("--def", dest="layout", required=True)
splice.add_argument("--routed", required=True, help="the scratch layout after routing")
splice.add_argument("--nets", required=True)
splice.add_argument("--out", required=True)
arguments = parser.parse_args()

# Default wire width of each routing layer, in DEF units (the kit's LEF gives the same widths to the clock rule)
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
HORIZONTAL = {"M2", "M4", "M6", "M8"}


def log(message):
    print(f"held_route: {message}", flush=True)


def read_nets(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            names.add(line.split()[1])
    if not names:
        raise SystemExit(f"held_route: no net in {path}")
    return names


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def split_layout(path):
    """The text before NETS, the net entries in order, and the text after."""
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    body = text[text.index("\n", start) + 1:end]
    entries = re.findall(r"\s*- .*?;\s*\n", body, re.S)
    if sum(len(entry) for entry in entries) != len(body):
        raise SystemExit(f"held_route: the NETS section of {path} did not split into whole entries")
    return text[:start], entries, text[end:]


def entry_name(entry):
    return entry.split()[1].replace("\\", "")


def special_wiring(wiring):
    """Regular wiring statements rewritten as special wiring with explicit widths and end extensions."""
    statements = re.split(r"\s(?=(?:\+ ROUTED|NEW) )", " " + wiring.strip().rstrip(";"))
    out = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?(.*)", statement)
        if not found:
            raise SystemExit(f"held_route: unread wiring statement: {statement}")
        layer, rest = found.groups()
        width = WIDTHS[layer]
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        points = re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)", rest.split("RECT")[0])
        via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", rest.split("RECT")[0])
        if not points:
            raise SystemExit(f"held_route: no point in wiring statement: {statement}")
        x, y = int(points[0][0]), int(points[0][1])
        if patch:
            # A patch becomes a wire along its layer's direction, flush at its ends, so that its ends are line ends
            # for the spacing rules as they are in the real wire. A special wire's width must be even, so an odd one
            # grows by a unit, which keeps the whole patch covered.
            dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
            if layer in HORIZONTAL:
                middle = y + (dy0 + dy1) // 2
                height = (dy1 - dy0 + 1) // 2 * 2
                out.append(f"{layer} {height} ( {x + dx0} {middle} 0 ) ( {x + dx1} * 0 )")
            else:
                middle = x + (dx0 + dx1) // 2
                height = (dx1 - dx0 + 1) // 2 * 2
                out.append(f"{layer} {height} ( {middle} {y + dy0} 0 ) ( * {y + dy1} 0 )")
            continue
        if len(points) > 1:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            first = points[0][2] or str(width // 2)
            second = points[1][2] or str(width // 2)
            text = f"{layer} {width} ( {x} {y} {first} ) ( {x2} {y2} {second} )"
            if via:
                text += f" {via.group(1)}"
            out.append(text)
        elif via:
            out.append(f"{layer} {width} ( {x} {y} ) {via.group(1)}")
        else:
            raise SystemExit(f"held_route: a wiring statement with one point and no via: {statement}")
    return out


if arguments.command == "hold":
    to_route = read_nets(arguments.nets)
    head, entries, tail = split_layout(arguments.layout)
    regular = []
    special = []
    for entry in entries:
        name = entry_name(entry)
        connections, _, wiring = entry.partition("+ ROUTED")
        if name in to_route:
            regular.append(connections.rstrip().rstrip(";").rstrip() + " ;\n")
            continue
        # Keep the connections, and give the router the wires as fixed special shapes
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections.rstrip().rstrip(";").rstrip())
        if wiring:
            shapes = special_wiring("+ ROUTED" + wiring)
            body = "\n      + ROUTED " + "\n      NEW ".join(shapes)
        else:
            body = ""
        special.append(header + body + " ;\n")
    missing = to_route - {entry_name(entry) for entry in regular}
    if missing:
        raise SystemExit(f"held_route: {len(missing)} nets to route are not in the layout, such as {sorted(missing)[0]}")
    # Put the held nets after the supply nets
    supplies_start = head.index("\nSPECIALNETS ") + 1
    count = int(head[supplies_start:].split()[1])
    supplies_end = head.index("\nEND SPECIALNETS", supplies_start) + 1
    supply_body = head[head.index("\n", supplies_start) + 1:supplies_end]
    head = (head[:supplies_start] + f"SPECIALNETS {count + len(special)} ;\n" + supply_body + "".join(special) +
            head[supplies_end:])
    with open(arguments.out, "w") as stream:
        stream.write(head)
        stream.write(f"NETS {len(regular)} ;\n")
        stream.write("".join(regular))
        stream.write(tail)
    log(f"{len(special)} nets held as special nets and {len(regular)} left to route in {arguments.out}")

if arguments.command == "splice":
    to_route = read_nets(arguments.nets)
    routed_head, routed_entries, routed_tail = split_layout(arguments.routed)
    routed = {entry_name(entry): entry for entry in routed_entries}
    head, entries, tail = split_layout(arguments.layout)
    spliced = 0
    out = []
    for entry in entries:
        name = entry_name(entry)
        if name in to_route:
            if name not in routed:
                raise SystemExit(f"held_route: {name} is missing from {arguments.routed}")
            if "+ ROUTED" not in routed[name] and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name])) > 1:
                raise SystemExit(f"held_route: {name} has no wiring in {arguments.routed}")
            out.append(routed[name])
            spliced += 1
        else:
            out.append(entry)
    if spliced != len(to_route):
        raise SystemExit(f"held_route: spliced {spliced} of {len(to_route)} nets")
    with open(arguments.out, "w") as stream:
        stream.write(head)
        stream.write(f"NETS {len(out)} ;\n")
        stream.write("".join(out))
        stream.write(tail)
    log(f"spliced the wiring of {spliced} nets from {arguments.routed} into {arguments.out}")
