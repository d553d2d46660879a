# Design description of the low-power revision

import json
import sys

# Give the patched copy's description the release's constraints and layout settings
# The clocks stay those of release 1.3, so clk keeps its 0.709 ns period.
design = json.load(open(sys.argv[1]))
design["flow"]["config"] = "flow/hdc_engine_lp/setup.tcl"
design["flow"]["sdc"] = ["constraints/hdc_engine_lp/hdc_engine_func.sdc"]

json.dump(design, sys.stdout, indent=2)
print()
