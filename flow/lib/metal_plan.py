# Metal-only ECO plan on the spare groups

import argparse
import glob
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import Layout, cut_back, overlap, read_lef_vias, read_macros  # noqa: E402
from eco_netlist import Netlist, Simulator, clean, read_functions  # noqa: E402

parser = argparse.ArgumentParser(description="Plan a set term on a register from the spare cells of a routed layout")
parser.add_argument("--base", required=True, help="netlist of the released layout")
parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--libraries", required=True, help="folder of the kit's Liberty files")
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the released layout")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
parser.add_argument("--spares", required=True, help="spare group plan of the released layout")
parser.add_argument("--unit", required=True, help="control unit whose own group is searched first")
parser.add_argument("--beside", type=float, default=25.0, help="grid groups within this distance of the unit's group, um")
parser.add_argument("--register", required=True, help="register that gains the set term")
parser.add_argument("--and", dest="literals", nargs="+", required=True,
                    help="registers of the set term's other inputs, which it takes high")
parser.add_argument("--strobe", nargs="+", required=True,
                    help="terms of the strobe, as register or port names, '!' for low, '@released' for the reset")
parser.add_argument("--reset", required=True, help="cell whose output is the released reset")
parser.add_argument("--revision", type=int, required=True, help="new revision value")
parser.add_argument("--fixed", action="append", default=[], help="PORT=VALUE held in both netlists")
parser.add_argument("--words", type=int, default=16384)
parser.add_argument("--min-access", type=int, default=2, help="free M2 landings that each pin to wire needs")
parser.add_argument("--wrong-tie", action="store_true", help="plan one unused input on the controlling tie, for the checks' bad case")
parser.add_argument("--json", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def log(message):
    print(f"metal_plan: {message}", flush=True)


def fail(message):
    raise SystemExit(f"metal_plan: {message}")


# Read the libraries and both netlists
libraries = []
for vt in ("LVT", "SLVT", "RVT"):
    families = set()
    for path in sorted(glob.glob(f"{arguments.libraries}/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*")):
        family = os.path.basename(path).split("_")[1]
        if family not in families:
            families.add(family)
            libraries.append(path)
libraries += sorted(glob.glob(f"{arguments.libraries}/fakeram_*.lib"))
functions, sequential = read_functions(libraries)
base = Netlist(arguments.base)
base.index(functions, sequential)
patched = Netlist(arguments.patched)
patched.index(functions, sequential)
log(f"{len(base.cells)} cells in {arguments.base}, {len(patched.cells)} in {arguments.patched}")
fixed = {port: int(value) for port, value in (item.split("=") for item in arguments.fixed)}


def register_cell(netlist, name):
    found = [cell for cell in netlist.cells if clean(cell) == name or clean(cell).startswith(name + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {name} in the netlist")
    return found[0]


def registers(netlist):
    return {clean(name): name for name, (master, pins) in netlist.cells.items()
            if master in sequential and "D" in pins and not master.startswith(("ICG", "DLL", "DHL"))
            and not clean(name).startswith("spare_")}


# Bias the strobe's registers, so that the rare decode is taken in a good share of the words
class Biased(Simulator):
    def __init__(self, netlist, width, seed, bias):
        super().__init__(netlist, functions, sequential, width, seed, fixed)
        self.bias = bias

    def state(self, register):
        for name, level in self.bias.items():
            if register == name or register.startswith(name + "$"):
                generator = random.Random(f"{self.seed}:bias:{register}")
                word = 0
                for position in range(self.width):
                    if generator.random() < 0.875:
                        word |= 1 << position
                return word if level else self.mask & ~word
        return super().state(register)


bias = {}
for term in arguments.strobe:
    name = term.lstrip("!")
    if not name.startswith("@") and name not in base.inputs:
        bias[name] = 0 if term.startswith("!") else 1

# Compare every register's next state before the change, for plain and biased words
target = register_cell(base, arguments.register)
target_d = base.cells[target][1]["D"]
runs = [("plain", Simulator(base, functions, sequential, arguments.words, 1, fixed),
         Simulator(patched, functions, sequential, arguments.words, 1, fixed)),
        ("biased", Biased(base, arguments.words, 2, bias), Biased(patched, arguments.words, 2, bias))]
base_registers = registers(base)
patched_registers = registers(patched)
if set(base_registers) != set(patched_registers):
    fail(f"the netlists hold other registers: {sorted(set(base_registers) ^ set(patched_registers))[:6]}")
for label, base_sim, patched_sim in runs:
    changed = [register for register in sorted(base_registers)
               if base_sim.value(base.cells[base_registers[register]][1]["D"]) !=
               patched_sim.value(patched.cells[patched_registers[register]][1]["D"])]
    log(f"{label} words: {len(changed)} registers change: {' '.join(changed[:12])}")

# Find each input of the set term as nets that the layout already holds
base_sim = runs[1][1]
mask = base_sim.mask
for net in list(base.driver):
    base_sim.value(net)
reset_cell = [cell for cell in base.cells if clean(cell) == arguments.reset]
if len(reset_cell) != 1:
    fail(f"no cell {arguments.reset}")
reset_master, reset_pins = base.cells[reset_cell[0]]
released = base_sim.value(reset_pins["Y"])
strobe = mask
for term in arguments.strobe:
    name = term.lstrip("!")
    if name == "@released":
        word = released
    elif name in base.inputs:
        word = base_sim.value(name)
    else:
        word = base_sim.state(clean(register_cell(base, name)))
    strobe &= (mask & ~word) if term.startswith("!") else word
if not strobe:
    fail("the strobe is never taken in the biased words")


def nets_of(word):
    """Nets of logic cells and register outputs that carry this word."""
    found = []
    for net, value in base_sim.values.items():
        if value != word or net not in base.driver:
            continue
        master = base.cells[base.driver[net][0]][0]
        if master.startswith(("TIE", "ICG")) or clean(base.driver[net][0]).startswith("spare_"):
            continue
        found.append(net)
    return sorted(found)


literal_nets = {}
for position, name in enumerate(arguments.literals):
    cell = register_cell(base, name)
    literal_nets[f"low{position}"] = nets_of(mask & ~base_sim.state(clean(cell)))
literal_nets["strobe"] = nets_of(strobe)
literal_nets["reset"] = nets_of(mask & ~released)
literal_nets["old"] = [target_d]
for key, nets in literal_nets.items():
    if not nets:
        fail(f"no net of the layout carries the term's input {key}; it would have to be built from other nets")
    log(f"input {key}: {len(nets)} nets, {' '.join(nets[:6])}")
if len(arguments.literals) != 2:
    fail("the gates below take exactly two registers besides the strobe")

# Gates of the change
# NOR2 of the two inverted register outputs, NAND2 of that with the strobe, an inverter on the old next state, and
# an OAI22 whose B pair takes the inverted old next state and its spare input tied low:
# D = !((nand | reset) & !old) = old | (strobe & high0 & high1 & released)
GATES = [
    ("nor2", {"A": "low0", "B": "low1", "Y": "join"}),
    ("nand2", {"A": "strobe", "B": "join", "Y": "term"}),
    ("inv", {"A": "old", "Y": "old_low"}),
    ("oai22", {"A1": "term", "A2": "reset", "B1": "old_low", "B2": "lo", "Y": "next"}),
]
NEW_NETS = {"join": "eco3_join", "term": "eco3_term", "old_low": "eco3_old_low", "next": "eco3_next"}
INPUT_TIE = {"lo": "low", "hi": "high"}

# Check the plan by simulation: every register's next state of the changed layout against the patched netlist
revision_plan = json.load(open(arguments.spares))["revision"]
flips = []
for tie in revision_plan["ties"]:
    value = (arguments.revision >> tie["bit"]) & 1
    if value != tie["value"]:
        flips.append({"bit": tie["bit"], "net": f"revision_bit_{tie['bit']}", "from": tie["driver"], "to": tie["other"],
                      "value": value})


def apply(netlist, chosen, flip_list, ties):
    """A copy of the netlist's cells with the change made, the spares named by chosen."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for gate, pins in GATES:
        cell = chosen[gate]
        master = cells[cell][0]
        for pin, role in pins.items():
            if role in INPUT_TIE:
                cells[cell][1][pin] = ties[INPUT_TIE[role]]
            elif role in NEW_NETS:
                cells[cell][1][pin] = NEW_NETS[role]
            else:
                cells[cell][1][pin] = chosen["nets"][role]
    cells[target][1]["D"] = NEW_NETS["next"]
    for flip in flip_list:
        source = [name for name in cells if clean(name) == flip["from"]][0]
        destination = [name for name in cells if clean(name) == flip["to"]][0]
        source_pin = "H" if cells[source][0].startswith("TIEHI") else "L"
        destination_pin = "H" if cells[destination][0].startswith("TIEHI") else "L"
        cells[source][1].pop(source_pin, None)
        cells[destination][1][destination_pin] = flip["net"]
    copy = Netlist.__new__(Netlist)
    copy.inputs, copy.outputs, copy.cells = netlist.inputs, netlist.outputs, cells
    copy.index(functions, sequential)
    return copy


# Read the layout and the spare groups
macros = read_macros(arguments.lef)
layout = Layout(arguments.layout, read_lef_vias(arguments.tech_lef))
groups = json.load(open(arguments.spares))["groups"]
unit_groups = [group for group in groups if group.get("unit") == arguments.unit]
if len(unit_groups) != 1:
    fail(f"{len(unit_groups)} groups of unit {arguments.unit}")
home = unit_groups[0]
candidates = [home] + sorted((group for group in groups if group["reason"] == "grid" and
                              math.dist(group["centre"], home["centre"]) <= arguments.beside),
                             key=lambda group: math.dist(group["centre"], home["centre"]))
log(f"candidate groups: {' '.join(group['group'] for group in candidates)}")
tracks = [(int(start), int(step), int(count)) for start, count, step in
          __import__("re").findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", layout.text)]
if not tracks:
    fail("no M2 track pattern in the layout")


def net_shapes(net, lower=("M1", "M2", "M3", "M4")):
    """Shapes of a net's wiring and pins on the layers that new wiring may use."""
    shapes = []
    for element in layout.elements(net):
        shapes += [shape for shape in element["shapes"] if shape[0] in lower]
    for inst, pin in layout.connections(net):
        if inst in layout.components:
            shapes += [shape for shape in layout.pin_shapes(macros, inst, pin) if shape[0] in lower]
    return shapes


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return dx + dy


def pin_box(inst, pin):
    boxes = [box for layer, box in layout.pin_shapes(macros, inst, pin) if layer == "M1"]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def access_points(inst, pin, new_net, freed, radius=1500):
    """M2 landings over the pin's M1 shapes that no other net's M2 covers, within the M2 spacing."""
    own = layout.pin_shapes(macros, inst, pin)
    centre = pin_box(inst, pin)
    window = (centre[0] - radius, centre[1] - radius, centre[2] + radius, centre[3] + radius)
    blockers = []
    for net in nearby_nets(window):
        if net == new_net:
            continue
        for element in layout.elements(net):
            if id(element) in freed.get(net, ()):
                continue
            blockers += [box for layer, box in element["shapes"] if layer == "M2" and overlap(box, window)]
    for other in nearby_cells(window):
        if other == inst:
            continue
        master = layout.components[other][0]
        for other_pin in macros.get(master, {}).get("pins", {}):
            blockers += [box for layer, box in layout.pin_shapes(macros, other, other_pin) if layer == "M2"]
    points = []
    for layer, box in own:
        if layer != "M1":
            continue
        x = (box[0] + box[2]) // 2
        for start, step, count in tracks:
            first = start + max(0, math.ceil((box[1] + 9 - start) / step)) * step
            for y in range(first, min(box[3] - 9, start + step * (count - 1)) + 1, step):
                # The via's M2 pad, grown by the M2 spacing less one unit, since touching at the spacing is legal
                landing = (x - 14 - 17, y - 9 - 17, x + 14 + 17, y + 9 + 17)
                if not any(overlap(landing, blocker) for blocker in blockers):
                    points.append((x, y))
    return points


# Index net wiring by area for the access checks
GRID = 5000
net_cells = {}
for name in layout.nets:
    for element in layout.elements(name, keep=False):
        for layer, box in element["shapes"]:
            if layer != "M2":
                continue
            for gx in range(box[0] // GRID, box[2] // GRID + 1):
                for gy in range(box[1] // GRID, box[3] // GRID + 1):
                    net_cells.setdefault((gx, gy), set()).add(name)
cell_grid = {}
for name, (master, origin, orient) in layout.components.items():
    cell_grid.setdefault((origin[0] // GRID, origin[1] // GRID), []).append(name)


def nearby_nets(window):
    found = set()
    for gx in range(window[0] // GRID, window[2] // GRID + 1):
        for gy in range(window[1] // GRID, window[3] // GRID + 1):
            found |= net_cells.get((gx, gy), set())
    return found


def nearby_cells(window):
    found = []
    for gx in range(window[0] // GRID - 1, window[2] // GRID + 1):
        for gy in range(window[1] // GRID - 1, window[3] // GRID + 1):
            found += cell_grid.get((gx, gy), [])
    return found


def group_cell(group, kind):
    names = {"inv": ["inv1", "inv2"]}.get(kind, [kind])
    for suffix in names:
        for cell in group["cells"]:
            if cell["name"].endswith("_" + suffix):
                return cell["name"]
    return None


# Score each candidate group: the pins must be reachable, and the inputs' nearest wiring short
plans = []
for group in candidates:
    name = group["group"]
    chosen = {"nets": {}}
    problems = []
    length = 0
    pins_to_wire = []
    for gate, pins in GATES:
        cell = group_cell(group, gate)
        if cell is None or cell not in layout.components:
            problems.append(f"no {gate}")
            continue
        chosen[gate] = cell
        for pin, role in pins.items():
            pins_to_wire.append((cell, pin, role))
    if problems:
        log(f"group {name}: {', '.join(problems)}")
        continue
    for cell, pin, role in pins_to_wire:
        if role in INPUT_TIE or role in NEW_NETS:
            continue
        box = pin_box(cell, pin)
        best = None
        for net in literal_nets[role]:
            shapes = net_shapes(net)
            if not shapes:
                continue
            reach = min(distance(box, shape[1]) for shape in shapes)
            if best is None or reach < best[0]:
                best = (reach, net)
        if best is None:
            problems.append(f"no reachable net for {role}")
            continue
        chosen["nets"][role] = best[1]
        length += best[0]
    for cell, pin, role in pins_to_wire:
        if role in NEW_NETS:
            length += distance(pin_box(cell, pin), pin_box(clean(target), "D")) // 4
    length += distance(pin_box(chosen["oai22"], "Y"), pin_box(clean(target), "D"))
    chosen["pins"] = pins_to_wire
    chosen["length"] = length
    chosen["problems"] = problems
    chosen["group"] = name
    plans.append(chosen)
    log(f"group {name}: {len(problems)} problems, inputs' reach {length / 1000:.2f} um")
plans = [plan for plan in plans if not plan["problems"]]
if not plans:
    fail("no candidate group holds the gates")
plans.sort(key=lambda plan: plan["length"])

# Work out every pin's new net, the ties of unused inputs, and the nets that gain and lose pins
spare_ties = {}
for group in groups:
    spare_ties[group["group"]] = {"high": f"spare_{group['group']}_high", "low": f"spare_{group['group']}_low"}
net_of_pin = {}
for net in layout.nets:
    for inst, pin in layout.connections(net):
        net_of_pin[(inst, pin)] = net


def connections_of(plan):
    changes = []
    ties = spare_ties[plan["group"]]
    tie_choice = dict(INPUT_TIE)
    for cell, pin, role in plan["pins"]:
        old = net_of_pin.get((cell, pin))
        if role in INPUT_TIE:
            level = role
            if arguments.wrong_tie:
                level = "hi" if role == "lo" else "lo"
            new = ties[tie_choice[level]]
        elif role in NEW_NETS:
            new = NEW_NETS[role]
        else:
            new = plan["nets"][role]
        changes.append({"cell": cell, "pin": pin, "role": role, "old": old, "new": new})
    changes.append({"cell": clean(target), "pin": "D", "role": "next", "old": target_d, "new": NEW_NETS["next"]})
    return changes


for plan in plans:
    changes = connections_of(plan)
    freed = {}
    lost = {}
    for change in changes:
        if change["old"] and change["old"] != change["new"]:
            lost.setdefault(change["old"], []).append((change["cell"], change["pin"]))
    for net, pins in lost.items():
        kept = [pin for pin in layout.connections(net) if pin not in pins]
        kept_shapes = [shape for inst, pin in kept for shape in layout.pin_shapes(macros, inst, pin)]
        lost_shapes = [shape for inst, pin in pins for shape in layout.pin_shapes(macros, inst, pin)]
        elements = layout.elements(net)
        _, cut = cut_back(elements, kept_shapes, lost_shapes)
        freed[net] = {id(element) for element in cut}
    # Keep the element objects the same, since freed holds their ids
    blocked = []
    for change in changes:
        if change["cell"] == clean(target):
            continue
        points = access_points(change["cell"], change["pin"], change["new"], freed)
        change["access"] = len(points)
        if len(points) < arguments.min_access:
            blocked.append(f"{change['cell']}/{change['pin']}")
    plan["changes"] = changes
    plan["lost"] = lost
    plan["blocked"] = blocked
    log(f"group {plan['group']}: {len(blocked)} pins with fewer than {arguments.min_access} free M2 landings "
        f"{' '.join(blocked)}")
    if not blocked:
        break
plan = next((plan for plan in plans if not plan.get("blocked") and "changes" in plan), None)
if plan is None:
    fail("every candidate group has a pin that its neighbours' M2 shuts in")

# Check the change by simulation
changed_base = apply(base, {**{gate: next(c for c in base.cells if clean(c) == plan[gate]) for gate, _ in GATES},
                            "nets": plan["nets"]}, flips, spare_ties[plan["group"]])
for label, width_seed, simulator_class in (("plain", 1, None), ("biased", 2, "biased")):
    if simulator_class:
        changed_sim = Biased(changed_base, arguments.words, width_seed, bias)
        patched_sim = Biased(patched, arguments.words, width_seed, bias)
    else:
        changed_sim = Simulator(changed_base, functions, sequential, arguments.words, width_seed, fixed)
        patched_sim = Simulator(patched, functions, sequential, arguments.words, width_seed, fixed)
    differ = [register for register in sorted(base_registers)
              if changed_sim.value(changed_base.cells[base_registers[register]][1]["D"]) !=
              patched_sim.value(patched.cells[patched_registers[register]][1]["D"])]
    outputs = [port for port in sorted(base.outputs) if changed_sim.value(port) != patched_sim.value(port)]
    if differ or outputs:
        fail(f"{label} words: the changed layout differs from the patched netlist at {' '.join((differ + outputs)[:8])}")
    log(f"{label} words: every register and output of the changed layout equals the patched netlist's")

# Nets that gain or lose pins, and the new nets
gain = {}
for change in plan["changes"]:
    if change["old"] != change["new"]:
        gain.setdefault(change["new"], []).append((change["cell"], change["pin"]))
for flip in flips:
    pin_from = "H" if "high" in flip["from"] else "L"
    pin_to = "H" if "high" in flip["to"] else "L"
    plan["lost"].setdefault(flip["net"], []).append((flip["from"], pin_from))
    gain.setdefault(flip["net"], []).append((flip["to"], pin_to))
new_nets = sorted(net for net in gain if net not in layout.nets)
route = sorted(gain)

# Write the plan, the stage's edits and the report
document = {
    "group": plan["group"],
    "register": clean(target),
    "inputs": plan["nets"],
    "spares": [{"cell": plan[gate], "master": layout.components[plan[gate]][0], "gate": gate} for gate, _ in GATES],
    "connections": [{key: value for key, value in change.items() if key != "access"} | {"access": change.get("access")}
                    for change in plan["changes"]],
    "unused_inputs": [{"cell": change["cell"], "pin": change["pin"], "tie": change["role"], "net": change["new"]}
                      for change in plan["changes"] if change["role"] in INPUT_TIE],
    "revision": {"value": arguments.revision, "flips": flips},
    "lose": {net: [list(pin) for pin in pins] for net, pins in sorted(plan["lost"].items())},
    "gain": {net: [list(pin) for pin in pins] for net, pins in sorted(gain.items())},
    "new_nets": new_nets,
    "route": route,
}
with open(arguments.json, "w") as stream:
    json.dump(document, stream, indent=1)
    stream.write("\n")
with open(arguments.tcl, "w") as stream:
    stream.write("# Written by flow/lib/metal_plan.py\n")
    stream.write(f"set metal_plan(spares) {{{' '.join(spare['cell'] for spare in document['spares'])}}}\n")
    stream.write(f"set metal_plan(new_nets) {{{' '.join(new_nets)}}}\n")
    stream.write("set metal_plan(connections) {\n")
    for change in plan["changes"]:
        stream.write(f"    {{{change['cell']}}} {change['pin']} {{{change['new']}}}\n")
    for flip in flips:
        stream.write(f"    {{{flip['to']}}} {'H' if 'high' in flip['to'] else 'L'} {{{flip['net']}}}\n")
    stream.write("}\n")
    stream.write("set metal_plan(disconnect) {\n")
    for flip in flips:
        stream.write(f"    {{{flip['from']}}} {'H' if 'high' in flip['from'] else 'L'}\n")
    stream.write("}\n")
with open(arguments.report, "w") as stream:
    stream.write(f"Metal-only ECO plan on {arguments.layout}\n\n")
    stream.write(f"Register {clean(target)}: D = old | ({' & '.join(arguments.strobe)} & "
                 f"{' & '.join(arguments.literals)} high & released)\n")
    stream.write(f"Group {plan['group']} (candidates {' '.join(group['group'] for group in candidates)})\n\n")
    stream.write("Spares used\n")
    for spare in document["spares"]:
        stream.write(f"  {spare['cell']:28} {spare['master']}\n")
    stream.write("\nInputs of the set term\n")
    for role, net in sorted(plan["nets"].items()):
        stream.write(f"  {role:10} {net:24} of {len(literal_nets[role])} nets with its value\n")
    stream.write("\nPin  new net  (old net, free M2 landings)\n")
    for change in plan["changes"]:
        stream.write(f"  {change['cell']}/{change['pin']:3} {change['new']:24} ({change['old']}, {change.get('access')})\n")
    stream.write("\nRevision flips\n")
    for flip in flips:
        stream.write(f"  bit {flip['bit']} -> {flip['value']}: {flip['net']} from {flip['from']} to {flip['to']}\n")
    stream.write(f"\nNets that lose pins: {len(plan['lost'])}\n")
    for net, pins in sorted(plan["lost"].items()):
        stream.write(f"  {net}: {' '.join(f'{cell}/{pin}' for cell, pin in pins)}\n")
    stream.write(f"\nNets routed: {len(route)} ({len(new_nets)} new)\n")
    for net in route:
        stream.write(f"  {net}: {' '.join(f'{cell}/{pin}' for cell, pin in gain[net])}\n")
with open(os.path.splitext(arguments.report)[0] + ".route_nets.rpt", "w") as stream:
    stream.write("# Nets that gain a pin, one a line as KIND NAME\n")
    for net in route:
        stream.write(f"{'new' if net in new_nets else 'changed'} {net}\n")
log(f"group {plan['group']}: {len(document['spares'])} spares, {len(plan['lost'])} nets lose pins, "
    f"{len(route)} nets to route ({len(new_nets)} new), {len(flips)} revision bits flip")
