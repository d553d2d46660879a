# Functional ECO plan

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, Simulator, clean, compile_function, read_functions  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from a routed netlist and a resynthesized one")
    parser.add_argument("--base", required=True, help="netlist of the routed design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--libraries", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--fixed", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--words", type=int, default=4096, help="random patterns a net is compared on")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--clamp", action="append", default=[],
                        help="output register bus (prefix) whose load from the residual sum is gated by the clamp")
    parser.add_argument("--whole", action="append", default=[],
                        help="register taken as changed although random words show no change (a final '*' for any suffix)")
    parser.add_argument("--leave-out", type=int, default=0,
                        help="leave this many clamp gates out of the plan, for the check's own bad case")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def log(message):
    print(f"eco_plan: {message}", flush=True)


arguments = parse_arguments()

# Read the libraries and both netlists
libraries = []
for vt in ("LVT", "SLVT", "RVT"):
    families = set()
    for path in sorted(glob.glob(f"{arguments.libraries}/asap7sc7p5t_*_{vt}_{arguments.corner}_nldm_2*.lib*")):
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

fixed = {}
for item in arguments.fixed:
    port, value = item.split("=")
    fixed[port] = int(value)
base_sim = Simulator(base, functions, sequential, arguments.words, 1, fixed)
patched_sim = Simulator(patched, functions, sequential, arguments.words, 1, fixed)
mask = base_sim.mask


def registers(netlist):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if master in sequential and "D" in connections and not master.startswith(("ICG", "DLL", "DHL")):
            found[clean(name)] = name
    return found


# Compare every register's next state
base_registers = registers(base)
patched_registers = registers(patched)
new = sorted(set(patched_registers) - set(base_registers))
gone = sorted(set(base_registers) - set(patched_registers))
changed = []
for register in sorted(set(base_registers) & set(patched_registers)):
    base_d = base_sim.value(base.cells[base_registers[register]][1]["D"])
    patched_d = patched_sim.value(patched.cells[patched_registers[register]][1]["D"])
    if base_d != patched_d:
        changed.append(register)
log(f"{len(new)} new registers, {len(changed)} changed, {len(gone)} gone")
if gone:
    raise SystemExit(f"eco_plan: registers missing from the patched netlist: {' '.join(gone[:10])}")
outputs_changed = [port for port in sorted(base.outputs) if base_sim.value(port) != patched_sim.value(port)]
if outputs_changed:
    raise SystemExit(f"eco_plan: output ports change outside registers: {' '.join(outputs_changed[:10])}")

# Index the routed netlist's nets by their words
for net in list(base.driver):
    base_sim.value(net)
by_word = {}
for net, word in base_sim.values.items():
    if word in (0, mask) or net not in base.driver:
        continue
    by_word.setdefault(word, net)
log(f"{len(by_word)} distinct net words in the routed netlist")


def trivial_patched(net):
    """A net of the patched netlist that only carries a register, port or macro output, through buffers and inverters."""
    while True:
        driver = patched.driver.get(net)
        if driver is None:
            return True
        master, connections = patched.cells[driver[0]]
        if master in sequential or functions.get(master, {}).get(driver[1]) is None:
            return True
        if not master.startswith(("BUF", "HB", "INV", "CKINV")):
            return False
        net = connections["A"]


def trivial(net):
    """A net that only carries a register, port or macro output, through buffers and inverters."""
    while True:
        driver = base.driver.get(net)
        if driver is None:
            return net in base.inputs
        master, connections = base.cells[driver[0]]
        if master in sequential or functions.get(master, {}).get(driver[1]) is None:
            return True
        if not master.startswith(("BUF", "INV", "HB", "CKINV")):
            return False
        net = connections["A"]


by_word_trivial = {}
for net, word in base_sim.values.items():
    if word not in (0, mask) and net in base.driver and trivial(net):
        by_word_trivial.setdefault(word, net)
for port in base.inputs:
    word = base_sim.value(port)
    if word not in (0, mask):
        by_word_trivial.setdefault(word, port)

# Every net of a buffer tree at the same polarity carries the same signal, so a new cell may take the branch nearest
# to it
def repeater(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def buffer_tree(net):
    root, parity = net, 0
    while True:
        driver = base.driver.get(root)
        if driver is None:
            break
        master, connections = base.cells[driver[0]]
        if not repeater(master) or "A" not in connections:
            break
        root = connections["A"]
        parity ^= master.startswith(("INV", "CKINV"))
    tree, work = [], [(root, 0)]
    while work:
        current, level = work.pop()
        if level == parity:
            tree.append(current)
        for name, pin in base.loads.get(current, []):
            master, connections = base.cells[name]
            if repeater(master) and "Y" in connections:
                work.append((connections["Y"], level ^ master.startswith(("INV", "CKINV"))))
    return tree


# Copy the cones of the new and changed registers, cut where the routed netlist already has the function
new_cells = []
new_nets = []
reconnect = []
mapped = {}
inverters = {}
count = {"cell": 0, "net": 0}


def new_net():
    count["net"] += 1
    name = f"{arguments.prefix}_net_{count['net']}"
    new_nets.append(name)
    return name


def new_cell(master, connections, name=None):
    if name is None:
        count["cell"] += 1
        name = f"{arguments.prefix}_cell_{count['cell']}"
    new_cells.append((name, master, connections))
    return name


def constant(value):
    key = f"tie{value}"
    if key not in mapped:
        net = new_net()
        new_cell("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L", {"H" if value else "L": ("new", net)})
        mapped[key] = ("new", net)
    return mapped[key]


def place_of(patched_net, whole=False):
    """The net of the routed design that carries a net of the patched netlist, made where needed.

    In a whole cone only register, port and macro outputs are taken from the routed design, because a function that
    differs from another only under a decode that the random words never open would pass for it. Only the clamp's
    datapath nets, which the random words set apart, are matched by their words.
    """
    key = (patched_net, whole)
    if key in mapped:
        return mapped[key]
    words = by_word_trivial if whole else by_word
    if whole and not trivial_patched(patched_net):
        words = {}
    driver = patched.driver.get(patched_net)
    if driver is not None:
        name, pin = driver
        if clean(name) in new:
            if patched_net not in mapped:
                net = ("new", f"{arguments.prefix}_q_{len(mapped)}")
                new_nets.append(net[1])
                mapped[patched_net] = net
            mapped[key] = mapped[patched_net]
            return mapped[key]
    word = patched_sim.value(patched_net)
    if word == 0 or word == mask:
        if driver is None or patched.cells[driver[0]][0].startswith("TIE") or patched_net in fixed:
            result = constant(1 if word else 0)
            mapped[key] = result
            return result
    if word in words:
        result = ("base", words[word])
    elif (mask & ~word) in words:
        source = words[mask & ~word]
        if source not in inverters:
            net = new_net()
            new_cell("INVx1_ASAP7_75t_L", {"A": ("base", source), "Y": ("new", net)})
            inverters[source] = ("new", net)
        result = inverters[source]
    elif driver is None:
        if patched_net in base.inputs:
            result = ("base", patched_net)
        else:
            raise SystemExit(f"eco_plan: {patched_net} has no driver and no match in the routed netlist")
    else:
        name, pin = driver
        master, connections = patched.cells[name]
        if master in sequential:
            raise SystemExit(f"eco_plan: {patched_net} comes from register {clean(name)}, which the routed design lacks")
        net = new_net()
        result = ("new", net)
        mapped[key] = result
        copied = {}
        for input_pin, input_net in connections.items():
            copied[input_pin] = ("new", net) if input_pin == pin else place_of(input_net, whole)
        new_cell(master, copied)
        return result
    mapped[key] = result
    return result


# New registers keep their names, changed ones get their D pin moved to the copied cone
for register in new:
    master, connections = patched.cells[patched_registers[register]]
    q_pin = "QN" if "QN" in connections else "Q"
    place_of(connections[q_pin])
# Output clamp of the residual add
# The clamp is folded into each output register's select: where OUT_RELU of the pixel is set and its channel's sum is
# negative, the select that loads the sum is closed, so the register takes 0 as every other input of its select is
# closed then too. The released adder and saturation stay as they are, and the gate sits on the early select, beside
# the sign's own path to the register.
def state_of(prefix):
    names = [name for name in base_registers if name.startswith(prefix + "$")] or \
        [name for name in patched_registers if name.startswith(prefix + "$")]
    if len(names) != 1:
        raise SystemExit(f"eco_plan: {len(names)} registers named {prefix}")
    return base_sim.state(names[0])


def selected(bus, index):
    """The word of bus[pix_read][index] over the four pixel entries."""
    low, high = state_of("u_residual_out.pix_read[0]"), state_of("u_residual_out.pix_read[1]")
    word = 0
    for entry in range(4):
        match = (low if entry & 1 else mask & ~low) & (high if entry & 2 else mask & ~high)
        name = f"u_residual_out.{bus}[{entry}]" + ("" if index is None else f"[{index}]")
        word |= match & state_of(name)
    return word


def sign_word(channel):
    """Sign of the 10-bit residual sum of one channel, by a word-parallel ripple add."""
    layer = [selected("pix_data", 8 * channel + bit) for bit in range(8)] + [0, 0]
    residual = [selected("pix_input", 8 * channel + bit) for bit in range(8)]
    residual += [residual[7], residual[7]]
    carry = 0
    total = []
    for bit in range(10):
        total.append(layer[bit] ^ residual[bit] ^ carry)
        carry = (layer[bit] & residual[bit]) | (carry & (layer[bit] ^ residual[bit]))
    return total[9]


def find_patched(word):
    for net, value in patched_sim.values.items():
        if value == word:
            return net
    return None


clamp_nets = {}
gates = {}


def inverted(reference):
    """An inverter on a net, made once."""
    key = ("inverted", reference)
    if key not in clamp_nets:
        net = new_net()
        new_cell("INVx1_ASAP7_75t_SL", {"A": reference, "Y": ("new", net)})
        clamp_nets[key] = ("new", net)
    return clamp_nets[key]


def channel_sign(channel):
    """The sign of a channel's sum as (net, high), high telling the polarity of the net found."""
    key = ("sign", channel)
    if key in clamp_nets:
        return clamp_nets[key]
    sign = sign_word(channel)
    if sign in by_word:
        result = (("base", by_word[sign]), True)
    elif (mask & ~sign) in by_word:
        result = (("base", by_word[mask & ~sign]), False)
    else:
        for net in list(patched.driver):
            patched_sim.value(net)
        sign_patched = find_patched(sign)
        if sign_patched is None:
            raise SystemExit(f"eco_plan: no net carries the sign of channel {channel}")
        log(f"channel {channel}: the released design has no net of the sign, so its last stage is copied")
        result = (place_of(sign_patched), True)
    clamp_nets[key] = result
    return result


def pixel_relu():
    """OUT_RELU of the pixel being read, from the patched netlist."""
    if "relu" not in clamp_nets:
        for net in list(patched.driver):
            patched_sim.value(net)
        relu_patched = find_patched(selected("pix_relu", None))
        if relu_patched is None:
            raise SystemExit("eco_plan: no net of the patched netlist carries the pixel's OUT_RELU")
        clamp_nets["relu"] = place_of(relu_patched, True)
    return clamp_nets["relu"]


def relu_low(channel):
    """OUT_RELU of the pixel, inverted, one inverter for each channel so that no net takes every gate."""
    key = ("relu_low", channel)
    if key not in clamp_nets:
        net = new_net()
        new_cell("INVx2_ASAP7_75t_SL", {"A": pixel_relu(), "Y": ("new", net)})
        clamp_nets[key] = ("new", net)
    return clamp_nets[key]


def sign_at(channel, high):
    """The channel's sign at the polarity asked for, with one inverter for the channel where only the other exists."""
    word = sign_word(channel)
    wanted = word if high else mask & ~word
    if wanted in by_word:
        return ("base", by_word[wanted])
    sign, found_high = channel_sign(channel)
    return sign if found_high == high else inverted(sign)


def gated_select(channel, select, kind):
    """One gate on a select or sum input that closes it (kind and) or opens it (kind or) where the channel clamps.

    The input itself passes one AND-OR level, and the sign reaches that level through one inverter at most.
    """
    # Bits of a channel that share a select share its gate, on whichever branch of the select's buffer tree came first
    key = (channel, min(buffer_tree(select)), kind)
    if key in gates:
        return gates[key]
    relu = pixel_relu()
    net = new_net()
    if kind == "and":
        new_cell("OA21x2_ASAP7_75t_SL", {"A1": relu_low(channel), "A2": sign_at(channel, False),
                                         "B": ("base", select), "Y": ("new", net)})
    else:
        new_cell("AO21x2_ASAP7_75t_SL", {"A1": relu, "A2": sign_at(channel, True),
                                         "B": ("base", select), "Y": ("new", net)})
    gates[key] = ("new", net)
    return gates[key]


data_reach = {}


def reaches_data(net):
    """Whether the pixel data registers reach a net through logic: such a net carries the sum, not a select."""
    if net in data_reach:
        return data_reach[net]
    seen, work, found = set(), [net], False
    while work and not found:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = base.driver.get(current)
        if driver is None:
            continue
        master, connections = base.cells[driver[0]]
        if master in sequential:
            found = "pix_data" in driver[0] or "pix_input" in driver[0]
            continue
        if functions.get(master, {}).get(driver[1]) is None:
            continue
        work.extend(connections[pin] for pin in connections if pin not in functions[master])
    data_reach[net] = found
    return found


def clamp_register(register, target_word):
    """Gate one select input of the register's input cell so that it loads the clamped value, or return False."""
    bit = int(register.split("[")[1].split("]")[0])
    clamp_word = sign_word(bit // 8) & selected("pix_relu", None)
    master, connections = base.cells[base_registers[register]]
    driver = base.driver.get(connections["D"])
    if driver is None:
        return False
    cell, out_pin = driver
    cell_master, cell_connections = base.cells[cell]
    if len(base.loads.get(connections["D"], [])) != 1 or functions.get(cell_master, {}).get(out_pin) is None:
        return False
    names, code = compile_function(functions[cell_master][out_pin], mask)
    inputs = {pin: base_sim.value(cell_connections[pin]) for pin in names}
    # Try the select inputs first, those that the pixel data do not reach, with every pin of one net gated together
    nets = sorted({cell_connections[pin] for pin in names},
                  key=lambda net: (reaches_data(net), -len(base.loads.get(net, []))))
    for net_name in nets:
        pins = [pin for pin in names if cell_connections[pin] == net_name]
        for kind in ("and", "or"):
            trial = dict(inputs)
            for pin in pins:
                trial[pin] = inputs[pin] & ~clamp_word & mask if kind == "and" else inputs[pin] | clamp_word
            value = eval(code, {}, dict(trial, MASK=mask, ZERO=0)) & mask
            if value != target_word:
                continue
            gate = gated_select(bit // 8, net_name, kind)
            for pin in pins:
                pin_moves.append((cell, pin, gate))
            return True
    return False


pin_moves = []


def whole_cone(register):
    """A register named exactly, or by a name that ends in '*' for any suffix."""
    for pattern in arguments.whole:
        if register == pattern or (pattern.endswith("*") and register.startswith(pattern[:-1])):
            return True
    return False


for register in new:
    master, connections = patched.cells[patched_registers[register]]
    q_pin = "QN" if "QN" in connections else "Q"
    copied = {"D": place_of(connections["D"], True), q_pin: mapped[connections[q_pin]]}
    clock_driver = patched.driver.get(connections["CLK"])
    clock = connections["CLK"] if clock_driver is None else clean(clock_driver[0])
    new_cell(master, copied, name=register)
    new_cells[-1] = new_cells[-1] + (clock,)
listed = sorted(register for register in set(base_registers) & set(patched_registers)
                if whole_cone(register) and register not in changed)
changed = sorted(set(changed) | set(listed))
log(f"{len(listed)} registers of whole cones added to the changed ones, which random words did not tell apart")
clamped = 0
for register in changed:
    connections = patched.cells[patched_registers[register]][1]
    if any(register.startswith(prefix + "[") for prefix in arguments.clamp):
        if clamp_register(register, patched_sim.value(connections["D"])):
            clamped += 1
            continue
        # Copy the clamped select, cut at the released adder's nets, which the random words set apart
        log(f"{register}: no select input of its own gives the clamp, so its select is copied")
        reconnect.append((register, "D", place_of(connections["D"], False)))
        continue
    reconnect.append((register, "D", place_of(connections["D"], True)))
log(f"{clamped} output registers clamped at their select")

if arguments.leave_out:
    log(f"leaving {arguments.leave_out} clamp gates out, as the bad case asks")
    pin_moves = pin_moves[arguments.leave_out:]

# Apply the plan to the routed netlist and compare every register with the patched netlist again
result = Netlist.__new__(Netlist)
result.inputs, result.outputs = base.inputs, base.outputs
result.cells = dict(base.cells)
for cell in new_cells:
    name, master, connections = cell[:3]
    result.cells[name] = (master, {pin: reference[1] for pin, reference in connections.items()})
for register, pin, reference in reconnect:
    master, connections = result.cells[base_registers[register]]
    result.cells[base_registers[register]] = (master, dict(connections, **{pin: reference[1]}))
for cell, pin, reference in pin_moves:
    master, connections = result.cells[cell]
    result.cells[cell] = (master, dict(connections, **{pin: reference[1]}))
result.index(functions, sequential)
result_sim = Simulator(result, functions, sequential, arguments.words, 2, fixed)
check_sim = Simulator(patched, functions, sequential, arguments.words, 2, fixed)
result_registers = registers(result)
mismatches = [register for register in sorted(patched_registers)
              if result_sim.value(result.cells[result_registers[register]][1]["D"])
              != check_sim.value(patched.cells[patched_registers[register]][1]["D"])]
mismatches += [port for port in sorted(base.outputs) if result_sim.value(port) != check_sim.value(port)]
if mismatches:
    raise SystemExit(f"eco_plan: the patched routed netlist differs from the patched netlist at {len(mismatches)} "
                     f"registers and outputs, first {' '.join(mismatches[:5])}")
log(f"the patched routed netlist matches the patched netlist at all {len(patched_registers)} registers "
    f"and {len(base.outputs)} outputs on {arguments.words} new random words")

# Write the patch script
masters = {}
for cell in new_cells:
    masters[cell[1]] = masters.get(cell[1], 0) + 1
log(f"{len(new_cells)} cells and {len(new_nets)} nets to add, {len(reconnect)} register inputs and "
    f"{len(pin_moves)} select inputs to move")


def database_name(name):
    """The database's name of a net of the routed netlist: an escaped name keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_net(reference):
    kind, name = reference
    if kind == "base":
        name = database_name(name)
    return f"[eco_net {{{name}}}]"


alternatives = {}
for cell in new_cells:
    for pin, (kind, name) in cell[2].items():
        if kind == "base" and name not in alternatives and name not in base.inputs:
            tree = buffer_tree(name)
            if len(tree) > 1:
                alternatives[name] = tree

with open(arguments.tcl, "w") as stream:
    stream.write(f"# Functional ECO patch, written by flow/lib/eco_plan.py from {arguments.patched}\n")
    stream.write("# Each line adds a cell or net, or moves a register input. eco_net, eco_add, eco_register and eco_move\n")
    stream.write("# are defined by the ECO stage that sources this file.\n\n")
    for net in new_nets:
        stream.write(f"eco_new_net {{{net}}}\n")
    for cell in new_cells:
        name, master, connections = cell[:3]
        pins = " ".join(f"{pin} {tcl_net(reference)}" for pin, reference in sorted(connections.items()))
        if len(cell) > 3:
            stream.write(f"eco_register {{{name}}} {master} {{{cell[3]}}} [list {pins}]\n")
        else:
            stream.write(f"eco_add {{{name}}} {master} [list {pins}]\n")
    for register, pin, reference in reconnect:
        stream.write(f"eco_move {{{register}}} {pin} {tcl_net(reference)}\n")
    for cell, pin, reference in pin_moves:
        stream.write(f"eco_connect {{{database_name(cell)}}} {pin} {tcl_net(reference)}\n")
    for name, tree in sorted(alternatives.items()):
        choices = " ".join(f"{{{database_name(net)}}}" for net in tree)
        stream.write(f"eco_branches {{{database_name(name)}}} [list {choices}]\n")

with open(arguments.report, "w") as stream:
    stream.write(f"# Functional ECO plan, written by flow/lib/eco_plan.py\n")
    stream.write(f"new registers {len(new)}\n")
    for register in new:
        stream.write(f"  new {register}\n")
    stream.write(f"changed registers {len(changed)}\n")
    for register in changed:
        stream.write(f"  changed {register}\n")
    stream.write(f"cells to add {len(new_cells)}\n")
    for master in sorted(masters):
        stream.write(f"  {masters[master]:5d} {master}\n")
log(f"wrote {arguments.tcl} and {arguments.report}")
