# Spare cell ECO change list

import argparse
import json
import re

parser = argparse.ArgumentParser(description="List what the spare cell ECO changed against the released layout")
parser.add_argument("--base", required=True, help="final DEF of the released layout")
parser.add_argument("--eco", required=True, help="final DEF of the ECO")
parser.add_argument("--plan", required=True, help="the planner's record of the spares and revision cells")
parser.add_argument("--report", required=True)
parser.add_argument("--frozen", required=True, help="sign-off include with the list of cells that may change")
parser.add_argument("--physical", default="FILLER*,TAPCELL*", help="name patterns of physical cells")
arguments = parser.parse_args()


def log(message):
    print(f"spare_changes: {message}", flush=True)


def read_layout(path):
    """Placed instances (name to master and place) and each net's text from the NETS section."""
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"\s+(\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "NETS":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    current = found.group(1).replace("\\", "")
                    nets[current] = []
                if current is not None:
                    nets[current].append(line.strip())
    if not cells or not nets:
        raise SystemExit(f"spare_changes: no placed component or no net in {path}")
    return cells, {name: "\n".join(lines) for name, lines in nets.items()}


def physical(name):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in arguments.physical.split(","))


base, base_nets = read_layout(arguments.base)
eco, eco_nets = read_layout(arguments.eco)
plan = json.load(open(arguments.plan))
log(f"{len(base)} instances and {len(base_nets)} nets in {arguments.base}, {len(eco)} and {len(eco_nets)} in {arguments.eco}")

added = sorted(name for name in eco.keys() - base.keys() if not physical(name))
removed = sorted(name for name in base.keys() - eco.keys() if not physical(name))
both = base.keys() & eco.keys()
resized = sorted(name for name in both if not physical(name) and base[name][0] != eco[name][0])
moved = sorted(name for name in both if not physical(name) and base[name][1:] != eco[name][1:])
fill_removed = sorted(name for name in base.keys() - eco.keys() if physical(name))
fill_added = sorted(name for name in eco.keys() - base.keys() if physical(name))

# Compare the additions with the plan
planned = {cell["name"]: cell["master"] for group in plan["groups"] for cell in group["cells"]}
planned.update({cell["name"]: cell["master"] for cell in plan["revision"]["cells"]})
unplanned = [name for name in added if name not in planned or planned[name] != eco[name][0]]
missing = sorted(set(planned) - set(added))

# Nets whose wiring or pins changed
new_nets = sorted(eco_nets.keys() - base_nets.keys())
changed_nets = sorted(name for name in eco_nets.keys() & base_nets.keys() if eco_nets[name] != base_nets[name])
lost_nets = sorted(base_nets.keys() - eco_nets.keys())

by_master = {}
for name in added:
    by_master[eco[name][0]] = by_master.get(eco[name][0], 0) + 1

with open(arguments.report, "w") as stream:
    stream.write("# Changes of the spare cell ECO against the released layout, written by flow/lib/spare_changes.py\n")
    stream.write(f"added {len(added)}\n")
    for master, count in sorted(by_master.items()):
        stream.write(f"  {master} {count}\n")
    for label, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        stream.write(f"{label} {len(names)}\n")
        for name in names:
            stream.write(f"  {name} {base[name][0]} -> {eco[name][0]} ({base[name][1]} {base[name][2]}) -> "
                         f"({eco[name][1]} {eco[name][2]})\n")
    stream.write(f"unplanned {len(unplanned)}\n")
    for name in unplanned:
        stream.write(f"  {name}\n")
    stream.write(f"planned_not_added {len(missing)}\n")
    for name in missing:
        stream.write(f"  {name}\n")
    stream.write(f"fillers removed {len(fill_removed)}\nfillers added {len(fill_added)}\n")
    stream.write(f"nets new {len(new_nets)}\nnets released rerouted {len(changed_nets)}\nnets lost {len(lost_nets)}\n")
    for name in changed_nets:
        stream.write(f"  rerouted {name}\n")
    for name in lost_nets:
        stream.write(f"  lost {name}\n")
log(f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, {len(unplanned)} "
    f"unplanned, {len(missing)} planned cells missing; {len(fill_removed)} fillers removed and {len(fill_added)} added; "
    f"{len(new_nets)} new nets, {len(changed_nets)} released nets rerouted, {len(lost_nets)} lost")


def toml_list(names):
    return "".join(f'    "{name}",\n' for name in names)


# Write the sign-off's list of the cells that may change
# The frozen check fails on a name that matches no change. It sees the spares' flops and clock gates as new sinks of
# the clock tree, and a removed or moved released cell. New cells that have no clock pin change neither placement nor
# the tree, so the revision cells and selects stand in the change report and in the cells_added goal alone.
with open(arguments.frozen, "w") as stream:
    stream.write("# HDC engine release 1.2 cells that the ECO changes\n")
    stream.write("# Written by flow/lib/spare_changes.py from the ECO's final layout against release 1.1's. Fill cells\n")
    stream.write("# are not compared by the frozen check, so they are not listed.\n\n")
    stream.write("[frozen]\nexcept = [\n")
    stream.write("    # Spare groups, whose flops and clock gates the clock tree check counts as sinks\n")
    stream.write('    "spare_*",\n')
    if removed or moved:
        stream.write("    # Released cells taken out or moved\n")
        stream.write(toml_list(removed + moved))
    stream.write("]\n")
log(f"wrote {arguments.report} and {arguments.frozen}")
if unplanned or missing or lost_nets:
    raise SystemExit("spare_changes: the layout's additions differ from the plan, or a net was lost")
