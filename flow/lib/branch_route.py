# Branch routing of changed nets with every released wire held

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import (Layout, cut_back, entry_name, near, read_lef_vias, read_macros, special_wiring,  # noqa: E402
                        split_nets, wiring_elements, wiring_text)

parser = argparse.ArgumentParser(description="Cut back, hold, check and splice the wiring of a metal-only ECO")
parser.add_argument("command", choices=["cut", "hold", "check", "splice"])
parser.add_argument("--def", dest="layout", required=True, help="the rewired layout, or the cut one")
parser.add_argument("--plan", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--routed", help="the scratch layout after routing")
parser.add_argument("--layers", default="M1 M2 M3 M4 V1 V2 V3", help="layers that new wiring may use")
parser.add_argument("--out")
parser.add_argument("--report")
arguments = parser.parse_args()


def log(message):
    print(f"branch_route: {message}", flush=True)


def fail(message):
    raise SystemExit(f"branch_route: {message}")


plan = json.load(open(arguments.plan))
route = set(plan["route"])
layout = Layout(arguments.layout, read_lef_vias(arguments.tech_lef))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write(path, head, entries, tail):
    with open(path, "w") as stream:
        stream.write(head)
        stream.write(f"NETS {len(entries)} ;\n")
        stream.write("".join(entries))
        stream.write(tail)


def with_wiring(entry, elements):
    header = entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
    wiring = wiring_text(elements)
    return header + ("\n      " + wiring if wiring else "") + " ;\n"


# Cut back the wiring that led only to the pins that each net lost
if arguments.command == "cut":
    macros = read_macros(arguments.lef)
    entries = list(layout.entries)
    lines = []
    for net, pins in sorted(plan["lose"].items()):
        connections = layout.connections(net)
        gained = [tuple(pin) for pin in plan["gain"].get(net, [])]
        lost = [tuple(pin) for pin in pins]
        if any(pin in connections for pin in lost):
            fail(f"{net} still holds a pin that the plan takes off it")
        kept = [pin for pin in connections if pin not in gained]
        kept_shapes = [shape for inst, pin in kept for shape in layout.pin_shapes(macros, inst, pin)]
        lost_shapes = [shape for inst, pin in lost for shape in layout.pin_shapes(macros, inst, pin)]
        elements = layout.elements(net)
        new_shapes = [shape for inst, pin in gained for shape in layout.pin_shapes(macros, inst, pin)]
        remaining, removed = cut_back(elements, kept_shapes, lost_shapes, new_shapes)
        entries[layout.nets[net]] = with_wiring(entries[layout.nets[net]], remaining)
        lines.append(f"{net}: {len(removed)} of {len(elements)} wiring statements cut back, "
                     f"layers {' '.join(sorted({shape[0] for element in removed for shape in element['shapes']}))}")
        for element in removed:
            lines.append(f"    {element['text']}")
        log(lines[-1 - len(removed)])
    write(arguments.out, layout.head, entries, layout.tail)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

# Write a scratch layout in which only the nets that gain a pin are regular, with their kept wiring
# The router loads sound wiring as it is and routes only what joins the new pins to it. The check below holds it to
# that.
if arguments.command == "hold":
    regular = []
    special = []
    for entry in layout.entries:
        name = entry_name(entry)
        if name in route:
            regular.append(entry)
            continue
        connections, _, wiring = entry.partition("+ ROUTED")
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections.rstrip().rstrip(";").rstrip())
        body = ""
        if wiring:
            body = "\n      + ROUTED " + "\n      NEW ".join(special_wiring(layout.elements(name, keep=False)))
        special.append(header + body + " ;\n")
    found = {entry_name(entry) for entry in regular}
    if found != route:
        fail(f"nets to route missing from the layout: {sorted(route - found)[:5]}")
    head = layout.head
    start = head.index("\nSPECIALNETS ") + 1
    count = int(head[start:].split()[1])
    end = head.index("\nEND SPECIALNETS", start) + 1
    supplies = head[head.index("\n", start) + 1:end]
    head = head[:start] + f"SPECIALNETS {count + len(special)} ;\n" + supplies + "".join(special) + head[end:]
    write(arguments.out, head, regular, layout.tail)
    log(f"{len(special)} nets held as special nets and {len(regular)} left to route with their kept wiring")

# Check that each routed net keeps its wiring and that new wiring stays on the allowed layers
# A kept shape may be split where a new branch joins it, so it only has to be covered by the routed shapes together.
def covered(box, boxes):
    xs = sorted({box[0], box[2]} | {value for other in boxes for value in (other[0], other[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for other in boxes for value in (other[1], other[3]) if box[1] < value < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(other[0] <= x0 and x1 <= other[2] and other[1] <= y0 and y1 <= other[3] for other in boxes):
                return False
    return True


if arguments.command in ("check", "splice"):
    _, routed_entries, _ = split_nets(open(arguments.routed).read())
    routed = {entry_name(entry): entry for entry in routed_entries}
    allowed = set(arguments.layers.split())
    macros = read_macros(arguments.lef)
    lines = []
    problems = []
    for net in sorted(route):
        changed_pins = [tuple(pin) for pin in plan["gain"].get(net, []) + plan["lose"].get(net, [])]
        changed_shapes = [shape for inst, pin in changed_pins for shape in layout.pin_shapes(macros, inst, pin)]
        if net not in routed:
            fail(f"{net} is missing from {arguments.routed}")
        kept = [shape for element in layout.elements(net) for shape in element["shapes"]]
        _, _, wiring = routed[net].partition("+ ROUTED")
        if not wiring:
            problems.append(f"{net} has no wiring after routing")
            continue
        after = [shape for element in wiring_elements("+ ROUTED" + wiring.rstrip().rstrip(";"), layout.vias)
                 for shape in element["shapes"]]
        # The router may take out what is left of a cut-back piece, on the layers that new wiring may use, next to a pin
        # that the net lost or gained.
        gone = [shape for shape in kept if not covered(shape[1], [box for layer, box in after if layer == shape[0]])]
        trimmed = [shape for shape in gone if shape[0] in allowed and near([shape], changed_shapes, 1500)]
        lost = [shape for shape in gone if shape not in trimmed]
        new = [shape for shape in after if not covered(shape[1], [box for layer, box in kept if layer == shape[0]])]
        layers = sorted({layer for layer, _ in new})
        lines.append(f"{net}: {len(new)} new shapes on {' '.join(layers) or 'no layer'}, {len(kept)} kept shapes, "
                     f"{len(trimmed)} of them trimmed by the router next to a changed pin, {len(lost)} moved")
        for layer, box in lost:
            problems.append(f"{net}: released {layer} shape {box} is not covered after routing")
        for layer in layers:
            if layer not in allowed:
                problems.append(f"{net}: new wiring on {layer}")
    for line in lines:
        log(line)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines + problems) + "\n")
    for problem in problems:
        log(f"FAIL {problem}")
    if problems:
        fail(f"{len(problems)} problems with the routed wiring")
    log(f"{len(route)} routed nets keep their released wiring and add wiring only on {' '.join(sorted(allowed))}")

# Splice the routed nets' wiring into the cut layout
if arguments.command == "splice":
    entries = list(layout.entries)
    for net in route:
        entries[layout.nets[net]] = routed[net]
    write(arguments.out, layout.head, entries, layout.tail)
    log(f"spliced the wiring of {len(route)} nets into {arguments.out}")
