# Design description of the 1.6 GHz grade

import json
import sys

# Take the patched copy's description and give it the grade's clock, constraints and layout settings
design = json.load(open(sys.argv[1]))
period_ns = float(sys.argv[2])
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
design["flow"]["config"] = "flow/hdc_engine_1600/setup.tcl"
design["flow"]["sdc"] = ["constraints/hdc_engine_1600/hdc_engine_func.sdc"]

json.dump(design, sys.stdout, indent=2)
print()
