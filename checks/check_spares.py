#!/usr/bin/env python3
# Spare cell check

import argparse
import json
import re
import sys

import numpy

SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)")
TIE_OUTPUTS = {"TIEHI": "H", "TIELO": "L"}
CLOCK_PINS = {"SDFH": "CLK", "ICG": "CLK"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SUPPLY_USES = ("POWER", "GROUND")
# A tie cell may drive at most 16 inputs, the design's own bound for a tie.
TIE_FANOUT_LIMIT = 16
PROBLEM_PRINT_LIMIT = 60

problems = []


def log(message):
    print(f"check_spares: {message}", flush=True)


def fail(message):
    problems.append(message)
    if len(problems) <= PROBLEM_PRINT_LIMIT:
        log(f"FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        macro = None
                    pin = None
    return macros


def read_def(path):
    """Placed components and the connections of the signal nets."""
    units = 1000
    components = {}
    unplaced = []
    nets = {}
    section = None
    net = None
    placement = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                found = placement.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
                elif line.lstrip().startswith("-"):
                    unplaced.append(plain(line.split()[1]))
                continue

            # Pins come first in a net, up to its first option
            stripped = line.lstrip()
            if stripped.startswith("-"):
                net = plain(stripped.split()[1])
                nets[net] = []
            elif net is None:
                continue
            head = line.split("+", 1)[0]
            for instance, pin in connection.findall(head):
                nets[net].append((plain(instance), pin))
            if "+" in line or ";" in line:
                net = None
    return units, components, unplaced, nets


def centre(macros, component, units):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a final layout against their plan")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    arguments = parser.parse_args()

    try:
        log(f"reading {len(arguments.lef)} LEF files")
        macros = read_lefs(arguments.lef)
        log(f"reading {arguments.plan}")
        with open(arguments.plan) as stream:
            plan = json.load(stream)
        reach = float(plan["reach_um"])
        unit_radius = float(plan["unit_radius_um"])
        unit_cells = int(plan["unit_cells"])
        units = plan["units"]
        planned = {cell["name"]: cell["master"] for group in plan["groups"] for cell in group["cells"]}
        log(f"reading {arguments.layout}")
        dbu, components, unplaced, nets = read_def(arguments.layout)
    except (OSError, ValueError, KeyError, IndexError) as error:
        log(f"FAIL cannot run: {error}")
        return 1
    if not components or not nets:
        log(f"FAIL cannot run: {arguments.layout} holds no placed components or no nets")
        return 1
    missing_masters = sorted({component[0] for component in components.values() if component[0] not in macros})
    if missing_masters:
        log(f"FAIL cannot run: no LEF gives {', '.join(missing_masters[:5])}")
        return 1
    log(f"{len(components)} placed components, {len(nets)} nets; the plan holds {len(plan['groups'])} groups "
        f"and {len(planned)} spares")

    pin_net = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = name

    # Gather the spares of the layout by group
    spares = {}
    groups = {}
    for name, component in components.items():
        found = SPARE_NAME.fullmatch(name)
        if found:
            spares[name] = component
            groups.setdefault(found.group(1), []).append(name)
        elif name.startswith("spare_"):
            fail(f"{name} is named as a spare but not as spare_gNNN_LABEL")
    for name in unplaced:
        if name.startswith("spare_"):
            fail(f"{name} is not placed")

    # Count the spares by cell type
    for name, master in sorted(planned.items()):
        if name not in spares:
            fail(f"{name} ({master}) of the plan is not in the layout")
        elif spares[name][0] != master:
            fail(f"{name} is a {spares[name][0]} in the layout, the plan gives {master}")
    for name in sorted(spares.keys() - planned.keys()):
        fail(f"{name} ({spares[name][0]}) is in the layout but not in the plan")
    if len(groups) != len(plan["groups"]):
        fail(f"{len(groups)} spare groups in the layout, the plan has {len(plan['groups'])}")
    counts = {}
    for master, *_ in spares.values():
        counts[master] = counts.get(master, 0) + 1
    for master in sorted(set(counts) | set(plan["counts"])):
        found, expected = counts.get(master, 0), plan["counts"].get(master, 0)
        if found != expected:
            fail(f"{found} spare {master} in the layout, the plan counts {expected}")
        log(f"  {master:22s} {found:4d} in the layout, {expected:4d} in the plan")
    log(f"{len(groups)} groups and {len(spares)} spares in the layout")

    # Place each group at the mean centre of its cells
    labels = sorted(groups)
    group_centres = numpy.array([numpy.mean([centre(macros, components[name], dbu) for name in groups[label]], axis=0)
                                 for label in labels])

    # Measure the reach from every standard cell
    standard = [name for name, (master, *_) in components.items()
                if not master.startswith(PHYSICAL) and macros[master]["class"] != "BLOCK" and name not in spares]
    cell_centres = numpy.array([centre(macros, components[name], dbu) for name in standard])
    if not labels or not standard:
        fail(f"{len(labels)} spare groups and {len(standard)} standard cells, so no distance can be measured")
    else:
        nearest = numpy.full(len(standard), numpy.inf)
        nearest_group = numpy.zeros(len(standard), dtype=int)
        for index, (x, y) in enumerate(group_centres):
            distance = numpy.abs(cell_centres[:, 0] - x) + numpy.abs(cell_centres[:, 1] - y)
            closer = distance < nearest
            nearest[closer] = distance[closer]
            nearest_group[closer] = index
        farthest = int(numpy.argmax(nearest))
        beyond = int(numpy.sum(nearest > reach))
        log(f"reach: {len(standard)} standard cells, the farthest {standard[farthest]} at {nearest[farthest]:.2f} um "
            f"from group {labels[nearest_group[farthest]]}, limit {reach:g} um")
        if beyond:
            fail(f"{beyond} standard cells are beyond the reach of {reach:g} um, the farthest {standard[farthest]} "
                 f"at {nearest[farthest]:.2f} um from group {labels[nearest_group[farthest]]}")

    # Find a group in each control unit
    for unit, prefix in units.items():
        members = numpy.array([centre(macros, components[name], dbu) for name in standard
                               if name.startswith(prefix + ".")])
        if len(members) == 0:
            fail(f"unit {unit} ({prefix}) has no cells in the layout")
            continue
        held = [int(numpy.sum(numpy.abs(members[:, 0] - x) + numpy.abs(members[:, 1] - y) <= unit_radius))
                for x, y in group_centres]
        best = int(numpy.argmax(held)) if held else None
        if best is None or held[best] < unit_cells:
            best_text = f"group {labels[best]} with {held[best]}" if best is not None else "no group"
            fail(f"unit {unit} ({prefix}): no group has {unit_cells} of its {len(members)} cells within "
                 f"{unit_radius:g} um, the best is {best_text}")
        else:
            log(f"unit {unit} ({prefix}): group {labels[best]} has {held[best]} of its {len(members)} cells within "
                f"{unit_radius:g} um")

    # Tie every spare input to a tie cell of its own group
    tie_level = {}
    for label, names in groups.items():
        for name in names:
            for family, pin in TIE_OUTPUTS.items():
                if components[name][0].startswith(family):
                    tie_level[(name, pin)] = (label, family)
    tied = 0
    for name, (master, *_) in sorted(spares.items()):
        if master.startswith(tuple(TIE_OUTPUTS)):
            continue
        label = SPARE_NAME.fullmatch(name).group(1)
        for pin, detail in sorted(macros[master]["pins"].items()):
            if detail["direction"] != "INPUT" or detail["use"] in SUPPLY_USES:
                continue
            net = pin_net.get((name, pin))
            if net is None:
                fail(f"{name}/{pin} is not connected")
                continue
            drivers = [tie_level[item] for item in nets[net] if item in tie_level]
            if len(drivers) != 1 or drivers[0][0] != label:
                found = ", ".join(f"{family} of {group}" for group, family in drivers) or "no spare tie"
                fail(f"{name}/{pin} is on {net}, driven by {found}, not by a tie of its own group {label}")
                continue
            clock = next((pin_name for family, pin_name in CLOCK_PINS.items() if master.startswith(family)), None)
            if pin == clock and drivers[0][1] != "TIELO":
                fail(f"{name}/{pin} is a clock pin tied high, not low")
            tied += 1

    # Bound the fanout of every spare tie
    fanout = []
    for (name, pin), (label, family) in sorted(tie_level.items()):
        net = pin_net.get((name, pin))
        loads = len(nets[net]) - 1 if net else 0
        fanout.append((loads, name, net))
        if loads > TIE_FANOUT_LIMIT:
            fail(f"{name}/{pin} drives {loads} inputs on {net}, above {TIE_FANOUT_LIMIT}")
    if fanout:
        loads, name, net = max(fanout)
        log(f"ties: {tied} spare inputs tied in their own group, the largest tie fanout {loads} ({name} on {net}), "
            f"limit {TIE_FANOUT_LIMIT}")
    else:
        fail("the layout holds no spare tie cell")

    # Leave every spare output open
    outputs = 0
    for name, (master, *_) in sorted(spares.items()):
        if master.startswith(tuple(TIE_OUTPUTS)):
            continue
        for pin, detail in sorted(macros[master]["pins"].items()):
            if detail["direction"] != "OUTPUT" or detail["use"] in SUPPLY_USES:
                continue
            outputs += 1
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                fail(f"{name}/{pin} is on {net} with {len(nets[net]) - 1} other pins, not open")
    log(f"outputs: {outputs} spare outputs checked")

    if problems:
        if len(problems) > PROBLEM_PRINT_LIMIT:
            log(f"... and {len(problems) - PROBLEM_PRINT_LIMIT} more")
        log(f"FAIL, {len(problems)} problems")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
