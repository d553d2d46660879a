# Timing model finish

import bisect
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: finish_model.py MODEL.lib MODEL.sdc ABSTRACT.lef OUT.lib")
model_path, sdc_path, lef_path, out_path = sys.argv[1:]
with open(model_path) as source:
    text = source.read()


def log(message):
    print(f"finish_model: {message}", flush=True)


def fail(message):
    sys.exit(f"finish_model: FAIL {message}")


# Set the area to the die's
# The writer sums the cells and macros, where a hard block takes its whole outline at the top.
with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if not size:
    fail(f"{lef_path} gives no SIZE")
die_area = float(size.group(1)) * float(size.group(2))
text, count = re.subn(r"(\n    area : )[\d.]+;", lambda found: f"{found.group(1)}{die_area:.3f};", text)
if count != 1:
    fail(f"found {count} cell areas in {model_path}")
log(f"area {die_area:.3f} um2, the die's")

# Say how the model is timed
# The writer derates the checks with the block's constraints but leaves the delays nominal, so the top's own derates
# must reach this cell as they reach every other.
with open(sdc_path) as sdc:
    statements = sdc.read().replace("\\\n", " ").split("\n")
derates = {}
for statement in statements:
    found = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", statement.strip())
    if found:
        derates[found.group(1)] = float(found.group(2))
if set(derates) != {"early", "late"}:
    fail(f"{sdc_path} gives no global early and late derate")
note = f"Delays are nominal and setup and hold checks carry the block's derates. Time the cell under the block's " \
       f"early and late delay derates ({derates['early']:g} and {derates['late']:g}), as every other cell."
text, count = re.subn(r'\n  comment : "[^"]*";', f'\n  comment : "{note}";', text, count=1)
if count != 1:
    fail(f"{model_path} has no library comment")

# Find the ports bounded by a path delay that ignores the clock
async_ports = []
for statement in statements:
    words = statement.split()
    if not words or words[0] != "set_max_delay" or "-ignore_clock_latency" not in words:
        continue
    if "-to" in words or "-through" in words or "get_clocks" in statement or "get_pins" in statement:
        continue
    async_ports += re.findall(r"get_ports \{?([^}\]\s]+)\}?\]", statement)
if not async_ports:
    fail(f"{sdc_path} bounds no port by a path delay")
log(f"ports bounded without the clock tree: {' '.join(async_ports)}")


# Read the table templates
templates = {}
for found in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
    body = found.group(2)
    variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
    indexes = {number: [float(value) for value in values.split(",")]
               for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
    templates[found.group(1)] = (variables, indexes)


def table_rows(body):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]


def interpolate(x, xs, ys):
    if len(xs) == 1:
        return ys[0]
    k = min(max(bisect.bisect_left(xs, x), 1), len(xs) - 1)
    return ys[k - 1] + (ys[k] - ys[k - 1]) * (x - xs[k - 1]) / (xs[k] - xs[k - 1])


def pin_body(name):
    found = re.search(r'\n    pin\("' + re.escape(name) + r'"\) \{(.*?)\n    \}', text, re.S)
    if not found:
        fail(f"the model has no pin {name}")
    return found


# Take the latest clock insertion of each clock
# The insertion is a function of the clock pin's slew, the largest of rise and fall.
def insertion(clock):
    body = pin_body(clock).group(1)
    group = re.search(r"timing_type : max_clock_tree_path;(.*?)\n      \}", body, re.S)
    if not group:
        fail(f"the model has no clock insertion for {clock}")
    curves = []
    for template, values in re.findall(r"cell_(?:rise|fall)\((\w+)\) \{\s*values\((.*?)\);", group.group(1), re.S):
        slews = templates[template][1]["1"]
        curves.append((slews, table_rows(values)[0]))
    if not curves:
        fail(f"the clock insertion of {clock} has no table")
    return lambda slew: max(interpolate(slew, slews, delays) for slews, delays in curves)


# Add the insertion to each check of those ports
# The model counts each check from the clock pin through the tree, while the constraints bound these paths without
# it. With the latest insertion added, the model asks no less of the port than the block's bound does.
def add_insertion(match, clock_insertion):
    template, values = match.group(2), match.group(3)
    variables, indexes = templates[template]
    rows = table_rows(values)
    related = [number for number, name in variables.items() if name == "related_pin_transition"]
    if not related:
        fail(f"template {template} has no related pin slew")
    # Rows follow index_1 and columns index_2, or index_1 where the table has one variable.
    by_row = related[0] == "1" and "2" in variables
    new_rows = []
    for i, row in enumerate(rows):
        new_row = []
        for j, value in enumerate(row):
            slew = indexes[related[0]][i if by_row else j]
            new_row.append(value + clock_insertion(slew))
        new_rows.append(new_row)
    formatted = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in new_rows)
    return f"{match.group(1)}{template}) {{\n values({formatted});"


def finish_group(group):
    global checks
    clock = re.search(r'related_pin : "([^"]+)";', group.group(0)).group(1)
    clock_insertion = insertion(clock)
    checks += 1
    return re.sub(r"((?:rise|fall)_constraint\()(\w+)\) \{\s*values\((.*?)\);",
                  lambda match: add_insertion(match, clock_insertion), group.group(0), flags=re.S)


checks = 0
for port in async_ports:
    found = pin_body(port)
    body = re.sub(r"      timing\(\) \{[^{}]*?timing_type : (?:setup|recovery)_(?:rising|falling);.*?\n      \}",
                  finish_group, found.group(1), flags=re.S)
    text = text[:found.start(1)] + body + text[found.end(1):]
if checks == 0:
    fail("found no check of the bounded ports")
log(f"clock insertion added to {checks} checks")

with open(out_path, "w") as target:
    target.write(text)
log(f"wrote {out_path}")
