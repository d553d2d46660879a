# Functional ECO change list

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="List what an ECO changed against the released layout")
parser.add_argument("--base", required=True, help="final DEF of the released layout")
parser.add_argument("--eco", required=True, help="final DEF of the ECO")
parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
parser.add_argument("--report", required=True)
parser.add_argument("--frozen", required=True, help="sign-off include with the list of cells that may change")
parser.add_argument("--physical", default="FILLER*,TAPCELL*", help="name patterns of physical cells")
arguments = parser.parse_args()


def log(message):
    print(f"eco_changes: {message}", flush=True)


def components(path):
    """Every placed instance of a DEF: name to (master, x, y, orientation)."""
    cells = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"eco_changes: no placed component in {path}")
    return cells


def physical(name):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in arguments.physical.split(","))


base = components(arguments.base)
eco = components(arguments.eco)
log(f"{len(base)} instances in {arguments.base}, {len(eco)} in {arguments.eco}")

added = sorted(name for name in eco.keys() - base.keys() if not physical(name))
removed = sorted(name for name in base.keys() - eco.keys() if not physical(name))
both = base.keys() & eco.keys()
resized = sorted(name for name in both if not physical(name) and base[name][0] != eco[name][0])
moved = sorted(name for name in both if not physical(name) and base[name][1:] != eco[name][1:])
fill_removed = sorted(name for name in base.keys() - eco.keys() if physical(name))
fill_added = sorted(name for name in eco.keys() - base.keys() if physical(name))

# Find the clock leaves that took the new flops
with open(arguments.netlist) as stream:
    text = stream.read()
drivers = {}
flops = {}
for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", pins))
    plain = name.lstrip("\\")
    for pin in ("Y", "GCLK"):
        if pin in connections:
            drivers[connections[pin]] = plain
    if master.startswith("SDF") and "CLK" in connections:
        flops[plain] = connections["CLK"]
new_flops = sorted(name for name in added if name in flops)
leaves = sorted({drivers[flops[name]] for name in new_flops if flops[name] in drivers})

with open(arguments.report, "w") as stream:
    stream.write("# Changes of the ECO against the released layout, written by flow/lib/eco_changes.py\n")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        stream.write(f"{label} {len(names)}\n")
        for name in names:
            detail = ""
            if label == "added":
                detail = f" {eco[name][0]}"
            elif label == "removed":
                detail = f" {base[name][0]}"
            elif label == "resized":
                detail = f" {base[name][0]} -> {eco[name][0]}"
            else:
                detail = f" ({base[name][1]} {base[name][2]}) -> ({eco[name][1]} {eco[name][2]})"
            stream.write(f"  {name}{detail}\n")
    stream.write(f"fillers removed {len(fill_removed)}\nfillers added {len(fill_added)}\n")
    stream.write(f"new flops {len(new_flops)} on clock leaves {' '.join(leaves)}\n")
log(f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved; "
    f"{len(fill_removed)} fillers removed and {len(fill_added)} added; {len(new_flops)} new flops on {len(leaves)} "
    f"clock leaves")


def toml_list(names):
    return "".join(f'    "{name}",\n' for name in names)


# Write the sign-off's list of the cells that may change
# The frozen check compares the places of the released cells and the sinks of the clock tree, and fails on a name
# that matches no change, so the list holds the removed and moved cells and the new flops. Cells resized in place and
# new cells other than flops change neither, and stand in the change report alone.
with open(arguments.frozen, "w") as stream:
    stream.write("# HDC engine release 1.1 cells that the ECO changes\n")
    stream.write("# Written by flow/lib/eco_changes.py from the ECO's final layout against release 1.0's. Fill cells are\n")
    stream.write("# not compared by the frozen check, so they are not listed, and neither are cells resized in place.\n\n")
    stream.write("[frozen]\nexcept = [\n")
    stream.write("    # Cells of the old cones that no longer drive anything, taken out\n")
    stream.write(toml_list(removed))
    stream.write("    # Released cells that were resized and moved by the legalizer or by repair\n")
    stream.write(toml_list(moved))
    stream.write("    # New flops, the new sinks of the clock tree\n")
    stream.write(toml_list(new_flops))
    stream.write("]\n")
log(f"wrote {arguments.report} and {arguments.frozen}")
