"""Structural comparison of two synthesized netlists for the functional ECO.

Every net gets a signature: a register output by the register's name, a port by its name, a macro pin by the macro's
name and pin, a constant by its value, and a gate's output by its cell type and its inputs' signatures. Equal
signatures are the same logic, so an endpoint (a register input) whose signature differs between the two netlists
has changed, and a net of the new netlist whose signature also exists in the old one is logic the layout already has.
"""
import random
import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
ASSIGN = re.compile(r"^\s+assign\s+(.*\S)\s+=\s+(.*\S)\s*;$")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+);$")
WIRE = re.compile(r"^\s+wire\s+\[(\d+):(\d+)\]\s+(\\\S+|\S+);$")
SLICE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^(\d+)'h([0-9a-fA-F]+)$")

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def plain(name):
    """A name as the layout database and the reports spell it, without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_name(instance):
    """The register's name, without the flip-flop kind that synthesis appends."""
    return REGISTER_SUFFIX.sub("", plain(instance))


def split_bits(expression, widths=None):
    """The nets of a pin connection, most significant first."""
    widths = widths or {}
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    match = CONSTANT.match(expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(2), 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = plain(expression)
    match = SLICE.match(name)
    if match and match.group(1) in widths:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    """Cells, pins and ports of one flat module, with pin directions from the masters."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        widths = {}
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    match = PORT.match(line)
                    if match:
                        kind, _, high, low, name = match.groups()
                        name = plain(name)
                        if high is not None:
                            widths[name] = (int(high), int(low))
                        names = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                            range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                        (self.inputs if kind == "input" else self.outputs).update(names)
                        continue
                    match = WIRE.match(line)
                    if match:
                        widths[plain(match.group(3))] = (int(match.group(1)), int(match.group(2)))
                        continue
                    match = ASSIGN.match(line)
                    if match:
                        targets = split_bits(match.group(1), widths)
                        sources = split_bits(match.group(2), widths)
                        if len(targets) != len(sources):
                            raise SystemExit(f"eco: unequal widths in {path}: {line.rstrip()}")
                        for target, source in zip(targets, sources):
                            self.cells[f"$assign${target}"] = ("$assign", {"A": source, "Y": target})
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        current = (plain(match.group(1)), plain(match.group(2)), {})
                    continue
                if line.strip() == ");":
                    self.cells[current[1]] = (current[0], current[2])
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    raise SystemExit(f"eco: unread line in {path}: {line.rstrip()}")
                pin, expression = match.groups()
                bits = split_bits(expression, widths)
                if len(bits) == 1:
                    current[2][pin] = bits[0]
                else:
                    width = len(bits)
                    for index, net in enumerate(bits):
                        current[2][f"{pin}[{width - 1 - index}]"] = net

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(kind, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, kind, pin):
        base = pin.split("[")[0]
        if kind.startswith("$"):
            return "OUTPUT" if base in ("Y", "Q") else "INPUT"
        try:
            return self.directions[kind][base]
        except KeyError:
            raise SystemExit(f"eco: no direction for pin {pin} of {kind}")

    def is_register(self, name):
        kind = self.cells[name][0]
        return kind.startswith("DFF") or (kind.startswith("$_") and "DFF" in kind)

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}


class Signatures:
    """Hash-consed signatures, shared by the netlists compared, so that equal logic gets the same number."""

    def __init__(self, leaf_kinds):
        self.table = {}
        self.leaf_kinds = leaf_kinds

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist):
        memo = {}

        def leaf(net):
            if net.startswith("1'b"):
                return ("const", net[3])
            if net in netlist.inputs:
                return ("port", net)
            if net not in netlist.driver:
                return ("undriven", net)
            name, pin = netlist.driver[net]
            kind = netlist.cells[name][0]
            if kind.startswith("TIEHI"):
                return ("const", "1")
            if kind.startswith("TIELO"):
                return ("const", "0")
            if netlist.is_register(name):
                return ("register", register_name(name), pin)
            if any(kind.startswith(prefix) for prefix in self.leaf_kinds):
                return ("cell", name, pin)
            return None

        for start in list(netlist.driver) + list(netlist.inputs) + list(netlist.loads):
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                key = leaf(net)
                if key is not None:
                    memo[net] = self.intern(key)
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                kind, pins = netlist.cells[name]
                if kind == "$assign":
                    source = pins["A"]
                    if source.startswith("1'b"):
                        memo[net] = self.intern(("const", source[3]))
                        stack.pop()
                    elif source in memo:
                        memo[net] = memo[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                inputs = sorted((p, n) for p, n in pins.items() if netlist.direction(kind, p) != "OUTPUT")
                waiting = [n for _, n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[net] = self.intern((kind, pin, tuple((p, memo[n]) for p, n in inputs)))
                stack.pop()
        return memo


def endpoints(netlist, leaf_kinds):
    """Register inputs, leaf cell inputs and output ports, each with the net that reaches it."""
    points = {}
    for name, (kind, pins) in netlist.cells.items():
        if netlist.is_register(name):
            for pin, net in pins.items():
                if netlist.direction(kind, pin) != "OUTPUT":
                    points[("register", register_name(name), pin)] = net
        elif kind.startswith(leaf_kinds):
            for pin, net in pins.items():
                if netlist.direction(kind, pin) != "OUTPUT":
                    points[("cell", name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


GATES = {
    "$_BUF_": lambda p, m: p["A"],
    "$_NOT_": lambda p, m: ~p["A"] & m,
    "$_AND_": lambda p, m: p["A"] & p["B"],
    "$_OR_": lambda p, m: p["A"] | p["B"],
    "$_XOR_": lambda p, m: p["A"] ^ p["B"],
    "$_XNOR_": lambda p, m: ~(p["A"] ^ p["B"]) & m,
    "$_NAND_": lambda p, m: ~(p["A"] & p["B"]) & m,
    "$_NOR_": lambda p, m: ~(p["A"] | p["B"]) & m,
    "$_ANDNOT_": lambda p, m: p["A"] & ~p["B"] & m,
    "$_ORNOT_": lambda p, m: (p["A"] | ~p["B"]) & m,
    "$_MUX_": lambda p, m: (p["A"] & ~p["S"] | p["B"] & p["S"]) & m,
    "$_NMUX_": lambda p, m: ~(p["A"] & ~p["S"] | p["B"] & p["S"]) & m,
    "$_AOI3_": lambda p, m: ~(p["A"] & p["B"] | p["C"]) & m,
    "$_OAI3_": lambda p, m: ~((p["A"] | p["B"]) & p["C"]) & m,
    "$_AOI4_": lambda p, m: ~(p["A"] & p["B"] | p["C"] & p["D"]) & m,
    "$_OAI4_": lambda p, m: ~((p["A"] | p["B"]) & (p["C"] | p["D"])) & m,
}
FLOP = re.compile(r"^\$_(S?DFF(C?E)?)_([NP])([NP])?([01])?([NP])?_$")


class Simulator:
    """Bit-parallel evaluation of a generic netlist's register next states on shared random leaves."""

    def __init__(self, netlist, leaves, mask):
        self.netlist = netlist
        self.leaves = leaves
        self.mask = mask
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.mask.bit_length())
        return self.leaves[key]

    def net(self, start):
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.values[net] = self.mask if net[3] == "1" else 0
                stack.pop()
                continue
            if net in netlist.inputs or net not in netlist.driver:
                self.values[net] = self.leaf(("net", net))
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            kind, pins = netlist.cells[name]
            if netlist.is_register(name):
                self.values[net] = self.leaf(("register", register_name(name)))
                stack.pop()
                continue
            if kind == "$assign":
                kind = "$_BUF_"
            if kind not in GATES:
                self.values[net] = self.leaf(("cell", name, pin))
                stack.pop()
                continue
            waiting = [n for p, n in pins.items() if p != pin and n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[net] = GATES[kind]({p: self.values[n] for p, n in pins.items() if p != pin}, self.mask)
            stack.pop()
        return self.values[start]

    def next_state(self, cell):
        """The register's next value, or None for a flip-flop kind that is not modelled."""
        kind, pins = self.netlist.cells[cell]
        match = FLOP.match(kind)
        if not match or "Q" not in pins:
            return None
        base, enable_kind, clock, reset_polarity, reset_value, enable_polarity = match.groups()
        if base.startswith("DFF") and reset_value is not None:
            return None
        value = self.net(pins["D"])
        held = self.net(pins["Q"])
        if base.startswith("SDFF"):
            reset = self.net(pins["R"]) if reset_polarity == "P" else ~self.net(pins["R"]) & self.mask
            reset_to = self.mask if reset_value == "1" else 0
        if enable_kind or base == "DFFE":
            polarity = enable_polarity if base.startswith("SDFF") else reset_polarity
            enable = self.net(pins["E"]) if polarity == "P" else ~self.net(pins["E"]) & self.mask
            if base == "SDFFCE":
                return (reset_to & reset & enable) | (value & ~reset & enable) | (held & ~enable)
            value = (value & enable) | (held & ~enable)
        if base.startswith("SDFF"):
            value = (reset_to & reset) | (value & ~reset)
        return value & self.mask


def next_state_differs(release, patched, registers, bits=8192, seed=1):
    """Registers (by name) whose next state differs on random values of every register, port and macro output."""
    random.seed(seed)
    mask = (1 << bits) - 1
    leaves = {}
    old = Simulator(release, leaves, mask)
    new = Simulator(patched, leaves, mask)
    release_cells = release.registers()
    patched_cells = patched.registers()
    differs = []
    for register in registers:
        before = old.next_state(release_cells[register]) if register in release_cells else None
        after = new.next_state(patched_cells[register]) if register in patched_cells else None
        if before is None or after is None or before != after:
            differs.append(register)
    return differs
