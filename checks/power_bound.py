#!/usr/bin/env python3
"""Power bound on a sign-off power run"""

import argparse
import json
import math
import sys


def fail(message):
    print(f"power_bound: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--max-mw", type=float, required=True)
parser.add_argument("--workload", required=True, help="run that the power check must name, such as test=workload")
args = parser.parse_args()

# Read the run's report
try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{args.report} can't be read: {error}")

# Take the power check's figure, which must stand with the check passed on the named workload
check = report.get("checks", {}).get("power")
if not isinstance(check, dict):
    fail(f"{args.report} has no power check")
if check.get("status") != "pass":
    fail(f"the power check's status is {check.get('status')!r}, not pass")
total = [item for item in check.get("items", []) if item.get("name") == "total"]
if len(total) != 1:
    fail("the power check has no total item")
if f"on the run {args.workload}," not in total[0].get("text", ""):
    fail(f"the power check's total is not on the run {args.workload}: {total[0].get('text')!r}")
power = report.get("figures", {}).get("power_mw")
if not isinstance(power, (int, float)) or not math.isfinite(power) or power <= 0.0:
    fail(f"{args.report} gives no power_mw figure ({power!r})")

# Judge it against the bound
print(f"power_bound: {power:.2f} mW on {args.workload}, at most {args.max_mw:.2f} mW")
for name in ("clock", "sequential", "combinational", "macro", "leakage"):
    value = report["figures"].get(f"{name}_power_mw")
    if isinstance(value, (int, float)):
        print(f"power_bound:   {name:<14} {value:7.2f} mW")
if power > args.max_mw:
    fail(f"{power:.2f} mW is over {args.max_mw:.2f} mW")
print("power_bound: PASS")
