#!/usr/bin/env python3
# Damaged hand-off views

import argparse
import os
import re
import shutil

TOP = "hdc_engine"

parser = argparse.ArgumentParser(description="Copies the hand-off views with one fault in each damaged view.")
parser.add_argument("--views", required=True, help="folder of the good views")
parser.add_argument("--gds", required=True, help="the final stream, whose macros are empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def log(message):
    print(f"views_bad: {message}", flush=True)


def read(name):
    with open(os.path.join(args.views, name)) as source:
        return source.read()


def write(name, text):
    with open(os.path.join(args.out, name), "w") as target:
        target.write(text)
    log(f"wrote {name}")


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        raise SystemExit(f"views_bad: cannot {what}")
    return text.replace(old, new, 1)


shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)

# Take the undamaged views as they are
for name in [f"{TOP}.scan_chains", f"{TOP}_interface.rst", f"{TOP}_test.rst", f"{TOP}_FF.lib", f"{TOP}_func.sdc",
             f"{TOP}_bist.sdc", f"{TOP}_scan_capture.sdc"]:
    os.symlink(os.path.abspath(os.path.join(args.views, name)), os.path.join(args.out, name))

# Abstract: tdo removed, s_axis_tvalid moved to the east edge, an M7 obstruction in the third band and the VSS pin
# without its M8 straps
lef = read(f"{TOP}.lef")
lef = re.sub(r"  PIN tdo\n.*?  END tdo\n", "", lef, count=1, flags=re.S)
pin = re.search(r"  PIN s_axis_tvalid\n.*?  END s_axis_tvalid\n", lef, re.S)
moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
               lambda found: f"RECT  {295.242:.3f} {found.group(2)} {295.326:.3f} {found.group(4)}", pin.group(0))
lef = lef[:pin.start()] + moved + lef[pin.end():]
vss = re.search(r"  PIN VSS\n.*?  END VSS\n", lef, re.S)
lef = lef[:vss.start()] + re.sub(r"      LAYER M8 ;\n(        RECT[^\n]*\n)+", "", vss.group(0)) + lef[vss.end():]
lef = replace_once(lef, "  OBS\n", "  OBS\n    LAYER M7 ;\n     RECT  90.0 40.0 92.0 60.0 ;\n", "add an obstruction")
write(f"{TOP}.lef", lef)

# Netlist: one fill cell
netlist = read(f"{TOP}.v")
netlist = replace_once(netlist, "\nendmodule", "\n FILLER_ASAP7_75t_L FILLER_bad_case ();\nendmodule", "add a fill cell")
write(f"{TOP}.v", netlist)

# Parasitics: the first net under a name that the netlist does not have
spef = read(f"{TOP}.spef")
# Rename the first net of the name map, whatever its index, since the writer skips the numbers of nets that it leaves out
spef, renamed = re.subn(r"^(\*\d+) (\S+)$", r"\1 \2_renamed", spef, count=1, flags=re.M)
if renamed != 1:
    raise SystemExit("views_bad: cannot rename a net of the SPEF")
write(f"{TOP}.spef", spef)

# Scan shift constraints: a file of this machine sourced
sdc = read(f"{TOP}_scan_shift.sdc")
write(f"{TOP}_scan_shift.sdc", sdc + "source /tmp/hdc_engine_local.sdc\n")

# SS model: ring_in_data[3] without its checks, and m_axis_tdata[7] 40 ps faster than the block
model = read(f"{TOP}_SS.lib")
pin = re.search(r'\n    pin\("ring_in_data\[3\]"\) \{.*?\n    \}', model, re.S)
model = model[:pin.start()] + re.sub(r"\n      timing\(\) \{.*?\n      \}", "", pin.group(0), flags=re.S) + \
    model[pin.end():]
pin = re.search(r'\n    pin\("m_axis_tdata\[7\]"\) \{.*?\n    \}', model, re.S)


def faster(found):
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) - 40.0:.2f}", found.group(2))
    return found.group(1) + values + found.group(3)


quicker = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", faster, pin.group(0), flags=re.S)
model = model[:pin.start()] + quicker + model[pin.end():]
write(f"{TOP}_SS.lib", model)

# TT model: the writer's own file, before the area and reset checks are set
shutil.copy(os.path.join(args.views, "model", f"{TOP}_TT.lib"), os.path.join(args.out, f"{TOP}_TT.lib"))
log(f"wrote {TOP}_TT.lib")

# Layout: the final stream, whose macro cells are empty
os.symlink(os.path.abspath(args.gds), os.path.join(args.out, f"{TOP}.gds"))
log(f"linked {TOP}.gds to {args.gds}")
