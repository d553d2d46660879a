#!/usr/bin/env python3
# Scan chain check

import re
import sys

CHAIN_COUNT = 16
BALANCE_LIMIT = 0.02
SCAN_CLOCKS = ("clk", "ring_clk")
SCAN_ENABLE = "scan_en"
OFF_CHAIN = (r"u_tap\..*", r"u_clk_reset\..*", r"u_ring_reset\..*")
FIRST_STAGE = re.compile(r"\.sample(\[\d+\])?(\$.*)?$")
SPARE_FLOP = re.compile(r"spare_g\d+_flop\d+")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
RESET_DOMAINS = {"rst_n": "clk", "ring_rst_n": "ring_clk", "trst_n": "tck"}
SETUP_FIELDS = {
    "tap_write": ("register", "ir_code", "ir_length", "dr_length", "dr_in", "dr_out"),
    "scan_enable": ("port", "shift", "capture"),
    "shift": ("clocks", "pulse", "period_ns", "edge"),
    "capture": ("clocks", "pulse", "period_ns", "edge"),
    "reset": ("domain", "port", "hold", "path"),
}
PROBLEM_PRINT_LIMIT = 60

problems = []


def log(message):
    print(f"check_chains: {message}", flush=True)


def fail(message):
    problems.append(message)
    if len(problems) <= PROBLEM_PRINT_LIMIT:
        log(f"FAIL {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_latch(master):
    return master.startswith(("DLL", "DHL"))


def is_spare(name):
    return SPARE_FLOP.fullmatch(name) is not None


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if module is None:
            raise ValueError(f"{path} holds no module")
        self.top = module.group(1)
        self.inputs = set()
        self.outputs = set()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.assigns = {}
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()\s]*)\s*\)")
        for statement in module.group(3).split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                ports = self.inputs if keyword == "input" else self.outputs
                bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", words[1])
                if bus:
                    high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    for name in names.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{plain(name)}[{bit}]")
                else:
                    for name in words[1].split(","):
                        ports.add(plain(name))
                continue
            if keyword in ("wire", "reg"):
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[plain(left)] = plain(right)
                continue
            cell = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if cell is None:
                continue
            master, name = cell.group(1), plain(cell.group(2))
            self.masters[name] = master
            pins = {}
            for pin, net in pin_pattern.findall(cell.group(3)):
                net = plain(net)
                if net:
                    pins[pin] = net
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
            self.pins[name] = pins

    # Follow a net back through buffers and inverters, and clock gates if asked, to its source
    def trace(self, net, through_gates=False):
        inversions = 0
        for _ in range(10000):
            if net in self.inputs:
                return ("port", net, None, inversions)
            if net not in self.drivers:
                if net in self.assigns:
                    net = self.assigns[net]
                    continue
                return ("none", net, None, inversions)
            inst, pin = self.drivers[net]
            master = self.masters[inst]
            if master.startswith(("BUF", "HB")):
                net = self.pins[inst].get("A", "")
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = self.pins[inst].get("A", "")
            elif master.startswith("AND2") and pin == "Y" and not through_gates:
                enable, _, _, _ = self.trace_source(self.pins[inst].get("B", ""))
                if enable != "scan_en":
                    return ("cell", inst, pin, inversions)
                net = self.pins[inst].get("A", "")
            elif through_gates and master.startswith("ICG"):
                net = self.pins[inst].get("CLK", "")
            else:
                return ("cell", inst, pin, inversions)
        return ("none", net, None, inversions)

    # Name the port or cell that a net comes from, through buffers and inverters
    def trace_source(self, net):
        kind, found, pin, inversions = self.trace(net, through_gates=True)
        return (found if kind == "port" else f"{kind} {found}", kind, pin, inversions)

    def clock(self, inst):
        kind, source, _, _ = self.trace(self.pins[inst].get("CLK", ""), through_gates=True)
        return source if kind == "port" else f"none ({source})"


def read_chains(path):
    design = None
    declared = None
    setup = []
    chains = []
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "design":
            design = words[1]
        elif words[0] == "chains":
            declared = int(words[1])
        elif words[0] == "setup" and chain is None and len(words) % 2 == 0:
            setup.append({"item": words[1], "fields": dict(zip(words[2::2], words[3::2])), "where": where})
        elif words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chain = {"index": int(words[1]), "fields": fields, "elements": [], "where": where}
            chains.append(chain)
        elif words[0] == "flop" and chain is not None:
            chain["elements"].append({"kind": "flop", "position": int(words[1]), "name": words[2],
                                      "clock": words[3], "polarity": int(words[4]), "where": where})
        elif words[0] == "lockup" and chain is not None:
            chain["elements"].append({"kind": "lockup", "name": words[1], "clock": words[2], "where": where})
        elif words[0] == "end":
            chain = None
        else:
            raise ValueError(f"{where}: cannot read '{line.strip()}'")
    return design, declared, setup, chains


# Hold the test setup lines to the netlist's ports and the chains' clocks
def check_setup(netlist, setup, chain_clocks):
    seen = {}
    for line in setup:
        item, fields, where = line["item"], line["fields"], line["where"]
        if item not in SETUP_FIELDS:
            fail(f"{where}: unknown setup item '{item}'")
            continue
        missing = [name for name in SETUP_FIELDS[item] if name not in fields]
        if missing:
            fail(f"{where}: setup {item} lacks {', '.join(missing)}")
            continue
        key = f"reset {fields['port']}" if item == "reset" else item
        seen[key] = line
        if item == "tap_write":
            try:
                values = [int(fields[name], 0) for name in ("ir_code", "ir_length", "dr_length", "dr_in", "dr_out")]
            except ValueError:
                fail(f"{where}: setup tap_write holds a value that is not a number")
                continue
            ir_code, ir_length, dr_length, dr_in, dr_out = values
            if ir_code >= 1 << ir_length or dr_in >= 1 << dr_length or dr_out >= 1 << dr_length:
                fail(f"{where}: setup tap_write holds a value wider than its register")
        elif item == "scan_enable":
            if fields["port"] != SCAN_ENABLE or fields["port"] not in netlist.inputs:
                fail(f"{where}: setup scan_enable names {fields['port']}, not the input {SCAN_ENABLE}")
            # Every SE is checked to follow scan_en without inversion, so shift must be at 1.
            if (fields["shift"], fields["capture"]) != ("1", "0"):
                fail(f"{where}: setup scan_enable gives shift {fields['shift']} and capture {fields['capture']}, "
                     f"but every SE follows {SCAN_ENABLE} without inversion")
        elif item in ("shift", "capture"):
            clocks = set(fields["clocks"].split(","))
            if clocks != chain_clocks or not clocks <= netlist.inputs:
                fail(f"{where}: setup {item} pulses {fields['clocks']}, but the chains are clocked by "
                     f"{','.join(sorted(chain_clocks))}")
            if fields["edge"] != "rise":
                fail(f"{where}: setup {item} gives edge {fields['edge']}, but the scan flops take the rising edge")
        else:
            port = fields["port"]
            if RESET_DOMAINS.get(port) != fields["domain"] or port not in netlist.inputs:
                fail(f"{where}: setup reset names {port} in domain {fields['domain']}, not a reset input of that domain")
    for key in ("tap_write", "scan_enable", "shift", "capture") + tuple(f"reset {port}" for port in RESET_DOMAINS):
        if key not in seen:
            fail(f"the test setup has no '{key}' line")
    log(f"test setup: {len(setup)} lines checked")


def check_chain(netlist, chain, seen):
    index = chain["index"]
    fields = chain["fields"]
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    label = f"chain {index}"
    if fields.get("scan_in") != scan_in or fields.get("scan_out") != scan_out:
        fail(f"{label} runs from {fields.get('scan_in')} to {fields.get('scan_out')}, not {scan_in} to {scan_out}")
    for port, ports in ((scan_in, netlist.inputs), (scan_out, netlist.outputs)):
        if port not in ports:
            fail(f"{label}: the netlist has no port {port}")

    elements = chain["elements"]
    flops = [element for element in elements if element["kind"] == "flop"]
    lockups = [element for element in elements if element["kind"] == "lockup"]
    if int(fields.get("length", -1)) != len(flops):
        fail(f"{label} gives length {fields.get('length')} but lists {len(flops)} flops")
    if int(fields.get("lockups", -1)) != len(lockups):
        fail(f"{label} gives {fields.get('lockups')} lockup latches but lists {len(lockups)}")
    if not flops:
        fail(f"{label} holds no flop")
        return 0, 0, 0
    if elements[0]["kind"] != "flop" or elements[-1]["kind"] != "flop":
        fail(f"{label} begins or ends on a lockup latch")

    # Walk the chain from its scan input
    source = ("port", scan_in, None)
    inversions = 0
    previous_flop = None
    between = []
    for element in elements:
        name = element["name"]
        if name not in netlist.masters:
            fail(f"{label}: {name} ({element['where']}) is not in the netlist")
            return len(flops), len(lockups), 0
        master = netlist.masters[name]
        input_pin = "SI" if element["kind"] == "flop" else "D"
        kind, found, pin, path_inversions = netlist.trace(netlist.pins[name].get(input_pin, ""))
        if (kind, found, pin) != source:
            expected = source[1] if source[0] == "port" else f"{source[1]}/{source[2]}"
            actual = found if kind != "cell" else f"{found}/{pin}"
            fail(f"{label}: {name}/{input_pin} is fed from {actual}, not from {expected}")
        inversions += path_inversions
        clock = netlist.clock(name)
        if clock != element["clock"]:
            fail(f"{label}: {name} is listed on {element['clock']} but clocked by {clock}")

        if element["kind"] == "flop":
            if not master.startswith("SDF"):
                fail(f"{label}: {name} is a {master}, not a scan flop")
            if name in seen:
                fail(f"{label}: {name} is also on chain {seen[name]}")
            seen[name] = index
            if element["polarity"] != inversions % 2:
                fail(f"{label}: {name} is listed with polarity {element['polarity']} but the path gives {inversions % 2}")
            enable_kind, enable, _, enable_inversions = netlist.trace(netlist.pins[name].get("SE", ""))
            if enable_kind != "port" or enable != SCAN_ENABLE or enable_inversions % 2:
                fail(f"{label}: {name}/SE does not follow {SCAN_ENABLE}")

            # A lockup latch belongs exactly where the clock changes
            if previous_flop is not None:
                changed = previous_flop["clock"] != element["clock"]
                if changed and len(between) != 1:
                    fail(f"{label}: {len(between)} lockup latches from {previous_flop['name']} ({previous_flop['clock']}) "
                         f"to {name} ({element['clock']})")
                if not changed and between:
                    fail(f"{label}: lockup latch {between[0]['name']} between two {element['clock']} flops")
                for latch in between:
                    if latch["clock"] != previous_flop["clock"]:
                        fail(f"{label}: lockup latch {latch['name']} is clocked by {latch['clock']}, "
                             f"not by the clock of {previous_flop['name']}")
            previous_flop = element
            between = []
            source = ("cell", name, "QN")
            inversions += 1
        else:
            if not master.startswith("DLL"):
                fail(f"{label}: lockup {name} is a {master}, not a latch open while its clock is low")
            between.append(element)
            source = ("cell", name, "Q")

    # Reach the scan output
    kind, found, pin, path_inversions = netlist.trace(scan_out)
    if (kind, found, pin) != source:
        actual = found if kind != "cell" else f"{found}/{pin}"
        fail(f"{label}: {scan_out} is fed from {actual}, not from {source[1]}/{source[2]}")
    inversions += path_inversions
    if int(fields.get("out_polarity", -1)) != inversions % 2:
        fail(f"{label} gives out_polarity {fields.get('out_polarity')} but the path gives {inversions % 2}")
    if FIRST_STAGE.search(flops[-1]["name"]):
        fail(f"{label} ends on the synchronizer first stage {flops[-1]['name']}")
    spares = [flop["name"] for flop in flops if is_spare(flop["name"])]
    for name in spares:
        fail(f"{label}: spare flop {name} is listed on the chain")
    return len(flops), len(lockups), len(spares)


# Hold every spare flop off the chains
# A spare flop takes its SI from a tie cell and its QN reaches no scan input, latch or scan output. Its other pins
# are left to the spare check.
def check_spares(netlist, seen):
    spare_flops = sorted(name for name, master in netlist.masters.items() if is_spare(name) and is_flop(master))
    if not spare_flops:
        return set()
    for name in spare_flops:
        kind, found, pin, _ = netlist.trace(netlist.pins[name].get("SI", ""))
        if kind != "cell" or not netlist.masters[found].startswith("TIE"):
            source = found if kind != "cell" else f"{found}/{pin}"
            fail(f"spare flop {name}/SI is fed from {source}, not from a tie cell")

    # Follow each spare output forward through buffers and inverters
    loads = {}
    for inst, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((inst, pin))
    for name in spare_flops:
        nets = [netlist.pins[name].get("QN", "")]
        reached = set()
        while nets:
            net = nets.pop()
            if not net or net in reached:
                continue
            reached.add(net)
            if net in netlist.outputs:
                fail(f"spare flop {name}/QN reaches the output {net}")
            for inst, pin in loads.get(net, []):
                master = netlist.masters[inst]
                if master.startswith(("BUF", "HB", "INV", "CKINV")):
                    nets.append(netlist.pins[inst].get("Y", ""))
                elif (pin == "SI" and master.startswith("SDF")) or (pin == "D" and is_latch(master)):
                    fail(f"spare flop {name}/QN feeds {inst}/{pin}")

    for name in spare_flops:
        if name not in seen:
            log(f"spare flop {name} off the chains")
    log(f"{sum(1 for name in spare_flops if name not in seen)} spare flops off the chains")
    return set(spare_flops)


def main():
    if len(sys.argv) != 3:
        log("usage: check_chains.py CHAIN_FILE NETLIST")
        return 1
    chain_path, netlist_path = sys.argv[1:]
    try:
        log(f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        log(f"reading {chain_path}")
        design, declared, setup, chains = read_chains(chain_path)
    except (OSError, ValueError, IndexError) as error:
        log(f"FAIL cannot run: {error}")
        return 1

    if design != netlist.top:
        fail(f"the chain file describes '{design}', the netlist '{netlist.top}'")
    if declared != CHAIN_COUNT or len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} chains listed ({declared} declared), not {CHAIN_COUNT}")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAIN_COUNT)):
        fail(f"chain numbers are {indices}, not 0 to {CHAIN_COUNT - 1} once each")

    # Check each chain
    seen = {}
    lengths = []
    lockup_total = 0
    for chain in chains:
        length, lockups, spares = check_chain(netlist, chain, seen)
        lengths.append(length - spares)
        lockup_total += lockups
        log(f"chain {chain['index']:2d}: {length:5d} flops, {lockups} lockup latches")

    # Check the test setup, which the stitch stage's own record leaves out
    chain_clocks = {element["clock"] for chain in chains for element in chain["elements"] if element["kind"] == "flop"}
    if setup:
        check_setup(netlist, setup, chain_clocks)
    else:
        log("test setup: none in this file")

    # Compare the lengths
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        log(f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%, {lockup_total} lockup latches")
        if spread > BALANCE_LIMIT:
            fail(f"the longest chain is {100 * spread:.2f}% longer than the shortest, above {100 * BALANCE_LIMIT:.0f}%")

    # Keep the spare flops off the chains
    spare_flops = check_spares(netlist, seen)

    # List the flops off the chains
    off_chain = []
    for name, master in sorted(netlist.masters.items()):
        if not is_flop(master) or name in seen or name in spare_flops:
            continue
        clock = netlist.clock(name)
        allowed = any(re.fullmatch(pattern, name) for pattern in OFF_CHAIN)
        off_chain.append((name, clock))
        if not allowed:
            fail(f"{name} ({master}, {clock}) is on no chain and is neither a TAP nor a reset synchronizer flop")
    scan_clock_flops = sum(1 for name, master in netlist.masters.items()
                           if is_flop(master) and netlist.clock(name) in SCAN_CLOCKS)
    log(f"{scan_clock_flops} flops on clk and ring_clk, {len(seen)} on the chains, {len(off_chain)} flops off the chains:")
    for name, clock in off_chain:
        log(f"  off chain: {name} ({clock})")
    first_stages = sorted(name for name in seen if FIRST_STAGE.search(name))
    log(f"{len(first_stages)} synchronizer first stages on the chains")

    if problems:
        if len(problems) > PROBLEM_PRINT_LIMIT:
            log(f"... and {len(problems) - PROBLEM_PRINT_LIMIT} more")
        log(f"FAIL, {len(problems)} problems")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
