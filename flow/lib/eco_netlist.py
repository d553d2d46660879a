# Gate-level netlists for the functional ECO

import gzip
import random
import re


# Read the logic function of every output pin of the kit's cells
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[:(]", body):
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                found = re.search(r"\bdirection\s*:\s*(\w+)", head)
                next_pin = re.search(r"\bpin\s*\(", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if found and found.group(1) == "output":
                    if function and (next_pin is None or function.start() < next_pin.start()):
                        pins[pin.group(1)] = function.group(1)
                    else:
                        pins[pin.group(1)] = None
            functions[name] = pins
    return functions, sequential


# Turn a Liberty function into a Python expression over integers
def compile_function(text, mask):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK", "ZERO"})
    code = compile(expression.strip(), text, "eval")
    return names, code


class Netlist:
    """A flat netlist: cells with pin-to-net maps, ports, and each net's driver."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(";") + 1:]
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                nets = [name]
                if width:
                    high, low = [int(x) for x in width[1:-1].split(":")]
                    nets = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(nets)
        self.cells = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    connections[pin] = net
            self.cells[name.strip()] = (master, connections)

    def index(self, functions, sequential):
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if pin in outputs or pin.split("[")[0] in outputs or (master in sequential and pin in ("Q", "QN", "GCLK")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def clean(name):
    """A cell or net name without its escape."""
    return name[1:] if name.startswith("\\") else name


class Simulator:
    """Random bit-parallel simulation: registers, ports and macro outputs take random words, logic is evaluated."""

    def __init__(self, netlist, functions, sequential, width, seed, fixed=None):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.fixed = fixed or {}
        self.values = {}
        self.compiled = {}

    def free(self, key):
        """The random word of a free variable, the same for the same key in every netlist.

        The word is cut into eight parts of different bias (one in two, four, eight and sixteen bits set, and the
        same clear), so that decodes of wide fields and long conditions also take both values.
        """
        generator = random.Random(f"{self.seed}:{key}")
        part = self.width // 8
        word = 0
        for position, (depth, invert) in enumerate(((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (1, 0))):
            bits = (1 << part) - 1
            for _ in range(depth):
                bits &= generator.getrandbits(part)
            if invert:
                bits = ~bits & ((1 << part) - 1)
            word |= bits << (position * part)
        return word

    def state(self, register):
        return self.free("reg:" + register)

    def source(self, net):
        """The value of a net that no logic drives here."""
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.fixed:
            return self.mask if self.fixed[net] else 0
        if net in self.netlist.inputs:
            return self.free("port:" + net)
        return self.free("undriven:" + net)

    def cell_output(self, name, pin):
        master, connections = self.netlist.cells[name]
        if master in self.sequential:
            if pin == "QN":
                return self.mask & ~self.state(clean(name))
            if pin == "Q":
                return self.state(clean(name))
            return self.free(f"seq:{clean(name)}:{pin}")
        function = self.functions.get(master, {}).get(pin)
        if function is None or master in self.sequential:
            return self.free(f"macro:{clean(name)}:{pin}")
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function, self.mask)
        names, code = self.compiled[key]
        scope = {"MASK": self.mask, "ZERO": 0}
        for input_pin in names:
            scope[input_pin] = self.value(connections[input_pin]) if input_pin in connections else 0
        return eval(code, {}, scope) & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.source(current)
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.netlist.cells[name]
            if master not in self.sequential and self.functions.get(master, {}).get(pin) is not None:
                if (master, pin) not in self.compiled:
                    self.compiled[(master, pin)] = compile_function(self.functions[master][pin], self.mask)
                names, _ = self.compiled[(master, pin)]
                missing = [connections[p] for p in names if p in connections and connections[p] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
            self.values[current] = self.cell_output(name, pin)
            stack.pop()
        return self.values[net]
