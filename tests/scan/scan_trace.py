"""Trace the scan chains of a written srlr_top netlist, check the chain rules, and merge in the shift simulation."""
import argparse
import json
import os
import re
import sys

# chains 0 to 15 shift on clk, chain 16 on hclk
CHAIN_CLOCKS = {chain: "clk" for chain in range(16)}
CHAIN_CLOCKS[16] = "hclk"

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
FIRST_STAGE = re.compile(r"_sync\.stage1(\[\d+\])?(\$|$)")

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[()\[\]{}:;,.=#])"
    r"|(?P<other>.)",
    re.S,
)


class ParseError(Exception):
    pass


def tokenize(text, strict=True):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other" and strict:
            raise ParseError(f"unexpected character {match.group()!r} at offset {match.start()}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


class Netlist:
    """One flat module as OpenROAD's write_verilog prints it."""

    def __init__(self, path):
        self.text = open(path).read()
        self.tokens = tokenize(self.text)
        self.index = 0
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []
        self.parse()

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return f"line {self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        return self.tokens[self.index]

    def take(self, text=None):
        token = self.peek()
        if text is not None and token[1] != text:
            raise ParseError(f"expected {text!r}, found {token[1]!r} at {self.where()}")
        self.index += 1
        return token

    def net(self):
        kind, text, _ = self.take()
        if kind == "escaped":
            return text
        if kind == "constant":
            return "const:" + text
        if kind != "name":
            raise ParseError(f"expected a net, found {text!r} at {self.where()}")
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] != "]":
                raise ParseError(f"part select of {text} at {self.where()}")
            self.take("]")
            return f"{text}[{bit}]"
        return text

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                bits.append(self.net())
            self.take("}")
            return bits
        if self.peek()[1] == ")":
            return None
        return self.net()

    def declaration(self, direction):
        width = 1
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = abs(msb - lsb) + 1
        names = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        if direction in ("input", "output", "inout"):
            for name in names:
                self.ports[name] = (direction, width, msb, lsb)

    def instance(self, master):
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ParseError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.port_order.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, text, _ = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(text)
            elif text == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                self.aliases.append((left, right))
            elif kind in ("name", "escaped"):
                self.take()
                self.instance(text)
            else:
                raise ParseError(f"unparsed statement starting {text!r} at {self.where()}")
        if self.index != len(self.tokens):
            raise ParseError(f"text after endmodule at {self.where()}")
        missing = [port for port in self.port_order if port not in self.ports]
        if missing:
            raise ParseError(f"ports without a declaration: {' '.join(missing)}")


def model_ports(paths):
    """Port directions and widths of every module in the cell and macro models."""
    modules = {}
    for path in paths:
        tokens = tokenize(open(path).read(), strict=False)
        module = None
        direction = None
        width = 1
        for position, (kind, text, _) in enumerate(tokens):
            if text == "module":
                module = tokens[position + 1][1]
                modules[module] = {}
                direction = None
            elif text == "endmodule":
                module = None
            elif module is None:
                continue
            elif text in ("input", "output", "inout"):
                direction = text
                width = 1
            elif text == ";":
                direction = None
            elif direction and text == "[" and tokens[position + 2][1] == ":":
                width = abs(int(tokens[position + 1][1]) - int(tokens[position + 3][1])) + 1
            elif direction and kind == "name" and text not in ("logic", "wire", "reg", "signed") \
                    and tokens[position + 1][1] in (",", ";", ")"):
                modules[module][text] = (direction, width)
    return modules


def extra_models(masters, path):
    """Clock gate and physical-only cells, which read_liberty leaves out."""
    lines = []
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            # The kit's clock gate: a latch that is open while CLK is low, then an AND.
            lines += [
                f"module {master} (GCLK, ENA, SE, CLK);",
                "  output GCLK;",
                "  input ENA, SE, CLK;",
                "  reg enable;",
                "  always @(CLK or ENA or SE)",
                "    if (!CLK) enable = ENA | SE;",
                "  assign GCLK = CLK & enable;",
                "endmodule",
                "",
            ]
        else:
            lines += [f"module {master} ();", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


class Graph:
    """Nets with their drivers and loads, after the netlist's assign aliases are merged."""

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.inputs = {}
        self.problems = []
        for port, (direction, width, msb, lsb) in netlist.ports.items():
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.connect_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (master, pins) in netlist.instances.items():
            ports = models[master]
            for pin, expression in pins.items():
                if expression is None:
                    continue
                if pin not in ports:
                    raise ParseError(f"{name}: {master} has no pin {pin}")
                direction, width = ports[pin]
                bits = expression if isinstance(expression, list) else [expression]
                if len(bits) != width:
                    raise ParseError(f"{name}.{pin}: {len(bits)} bits on a {width}-bit pin")
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = self.find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if direction == "output":
                        self.connect_driver(net, (name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
                        self.inputs.setdefault(name, []).append(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # keep a constant as the root, so that a tied net reads as a constant
            if right.startswith("const:"):
                left, right = right, left
            self.parent[right] = left

    def connect_driver(self, net, pin):
        if net.startswith("const:"):
            return
        if net in self.driver:
            self.problems.append(f"net {net} has two drivers: {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def master(self, name):
        return self.netlist.instances[name][0]

    def follow_scan(self, net, inverted=0, depth=0):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        if depth > 64:
            return found
        for name, pin in self.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            master = self.master(name)
            if pin == "SI":
                found.append(("flop", name, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = self.pin_net.get((name, "Y"))
                if output is not None:
                    found += self.follow_scan(output, inverted ^ bool(INVERTER.match(master)), depth + 1)
        return found

    def source(self, net, through_gates):
        """The port, constant or cell output behind a net, through buffers, inverters and, for clocks, clock gates."""
        inverted = 0
        for _ in range(64):
            if net.startswith("const:"):
                return net, inverted
            driver = self.driver.get(net)
            if driver is None:
                return "undriven", inverted
            name, pin = driver
            if name == "port":
                return pin, inverted
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pin_net.get((name, "A"), "undriven")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net.get((name, "CLK"), "undriven")
            else:
                return name, inverted
        return "a path over 64 cells deep", inverted

    def reaches(self, net, target, depth):
        """Whether net is driven, at most depth gates back, by target."""
        frontier = {net}
        for _ in range(depth + 1):
            if target in frontier:
                return True
            following = set()
            for item in frontier:
                driver = self.driver.get(item)
                if driver is not None and driver[0] != "port":
                    following.update(self.inputs.get(driver[0], []))
            frontier = following
        return False


def main_trace(args):
    netlist = Netlist(args.netlist)
    masters = {master for master, _ in netlist.instances.values()}
    models = model_ports([args.cells] + args.macros)

    # cells that the Liberty models leave out
    missing = sorted(master for master in masters if master not in models)
    portless = {master for master, pins in netlist.instances.values() if not pins}
    extra = [master for master in missing if CLOCK_GATE.match(master) or master in portless]
    extra_models(extra, args.extra)
    models.update(model_ports([args.extra]))
    unknown = [master for master in masters if master not in models]
    if unknown:
        raise ParseError(f"no simulation model for {' '.join(sorted(unknown))}")

    graph = Graph(netlist, models)
    problems = list(graph.problems)
    flops = [name for name, (master, pins) in netlist.instances.items() if "SI" in pins and "QN" in pins]
    plain = [name for name, (master, _) in netlist.instances.items() if PLAIN_FLOP.match(master)]
    gates = [name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master)]
    if not flops:
        raise ParseError("no scan flops in the netlist")

    # clock and scan enable of every flop
    clock_of = {}
    for name in flops:
        root, inverted = graph.source(graph.pin_net.get((name, "CLK"), "undriven"), True)
        clock_of[name] = root if not inverted else f"{root} (inverted)"
    enable_bad = [name for name in flops + gates
                  if graph.source(graph.pin_net.get((name, "SE"), "undriven"), False) != ("scan_en", 0)]

    scan_in = netlist.ports.get("scan_in")
    scan_out = netlist.ports.get("scan_out")
    if scan_in is None or scan_out is None or scan_in[1] != scan_out[1]:
        raise ParseError("scan_in and scan_out are missing or differ in width")
    if scan_in[1] != len(CHAIN_CLOCKS):
        raise ParseError(f"{scan_in[1]} scan inputs, expected {len(CHAIN_CLOCKS)} chains")

    first_stages = [name for name in flops if FIRST_STAGE.search(name)]
    chains = {}
    owner = {}
    for chain in range(scan_in[1]):
        record = {"clock": CHAIN_CLOCKS[chain], "flops": [], "inverts": 0, "length": 0, "complete": False, "problems": []}
        chains[chain] = record
        net = graph.find(f"scan_in[{chain}]")
        inversions = 0
        while True:
            reached = graph.follow_scan(net)
            if len(reached) != 1:
                where = record["flops"][-1] if record["flops"] else f"scan_in[{chain}]"
                what = "reaches no scan input" if not reached else \
                    "forks to " + ", ".join(item[1] for item in reached[:4])
                record["problems"].append(f"broken after {len(record['flops'])} flops: the output of {where} {what}")
                break
            kind, name, inverted = reached[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    record["problems"].append(f"ends on {name}")
                else:
                    record["complete"] = True
                break
            if name in owner:
                record["problems"].append(f"{name} is already on chain {owner[name]}")
                break
            owner[name] = chain
            record["flops"].append(name)
            inversions += 1
            net = graph.pin_net.get((name, "QN"))
            if net is None:
                record["problems"].append(f"{name} has no QN net")
                break

        # A broken chain is simulated with the part that ends on its scan output, traced back from there.
        if not record["complete"]:
            tail = []
            inversions = 0
            net = graph.find(f"scan_out[{chain}]")
            while len(tail) <= len(flops):
                flop, inverted = graph.source(net, False)
                inversions += inverted
                if flop not in netlist.instances or (flop, "SI") not in graph.pin_net:
                    record["problems"].append(f"scan_out[{chain}] is reached back through {len(tail)} flops from {flop}")
                    break
                if flop in owner:
                    record["problems"].append(f"scan_out[{chain}] is reached back through {flop} of chain {owner[flop]}")
                    break
                owner[flop] = chain
                tail.append(flop)
                inversions += 1
                net = graph.pin_net[(flop, "SI")]
            record["tail"] = tail
            record["length"] = len(tail)
            record["inverts"] = inversions % 2
        else:
            record["length"] = len(record["flops"])
            record["inverts"] = inversions % 2

        clocks = sorted({clock_of[name] for name in record["flops"] + record.get("tail", [])})
        record["clocks"] = clocks
        if clocks and clocks != [CHAIN_CLOCKS[chain]]:
            record["problems"].append(f"clocked from {', '.join(clocks)}, expected {CHAIN_CLOCKS[chain]} alone")
        if record["flops"] and record["complete"] and record["flops"][-1] in first_stages:
            record["problems"].append(f"ends on the synchronizer first stage {record['flops'][-1]}")
        bad = [name for name in record["flops"] + record.get("tail", []) if name in enable_bad]
        if bad:
            record["problems"].append(f"{len(bad)} flops with SE not on scan_en, first {bad[0]}")

    # rules and totals
    unchained = [name for name in flops if name not in owner]
    followed = 0
    for name in first_stages:
        chain = owner.get(name)
        if chain is None:
            continue
        order = chains[chain]["flops"]
        position = order.index(name)
        if position + 1 < len(order):
            successor = order[position + 1]
            if graph.reaches(graph.pin_net.get((successor, "D"), "undriven"), graph.pin_net.get((name, "QN")), 4):
                followed += 1
    ending = sum(1 for record in chains.values() if any("synchronizer first stage" in p for p in record["problems"]))
    mixed = sum(1 for record in chains.values() if len(record["clocks"]) > 1)
    wrong = sum(1 for record in chains.values() if len(record["clocks"]) == 1 and record["clocks"] != [record["clock"]])
    domains = {}
    for name in flops:
        domains[clock_of[name]] = domains.get(clock_of[name], 0) + 1
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if plain:
        problems.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    gate_bad = [name for name in gates if name in enable_bad]
    if gate_bad:
        problems.append(f"{len(gate_bad)} clock gates with SE not on scan_en, first {gate_bad[0]}")
    if not first_stages:
        problems.append("no synchronizer first stage found by name (*_sync.stage1), so that rule could not be checked")

    summary = {
        "netlist": os.path.abspath(args.netlist),
        "cells": len(netlist.instances),
        "scan_flops": len(flops),
        "flops_by_clock": domains,
        "clock_gates": len(gates),
        "unchained_flops": len(unchained),
        "synchronizer_first_stages": len(first_stages),
        "first_stages_ending_a_chain": ending,
        "first_stages_followed_by_own_second_stage": followed,
        "chains_with_mixed_clocks": mixed,
        "chains_on_the_wrong_clock": wrong,
        "problems": problems,
        "chains": {str(chain): record for chain, record in chains.items()},
    }
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    # testbench tables
    longest = max(record["length"] for record in chains.values())
    shift_cycles = 2 * longest + 64
    lines = [f"localparam int CHAINS = {len(chains)};", f"localparam int SHIFT_CYCLES = {shift_cycles};", "",
             "function automatic int chain_length(int chain);", "  case (chain)"]
    lines += [f"    {chain}: return {record['length']};" for chain, record in chains.items()]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_inverts(int chain);", "  case (chain)"]
    lines += [f"    {chain}: return 1'b{record['inverts']};" for chain, record in chains.items()]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines))

    own = {"clk", "hclk", "rst_n", "hresetn", "scan_en", "scan_mode", "scan_in", "scan_out"}
    lines = []
    for port in netlist.port_order:
        if port in own:
            continue
        direction, width, msb, lsb = netlist.ports[port]
        vector = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"logic {vector}{port} = '0;" if direction == "input" else f"wire {vector}{port};")
    missing_own = own - set(netlist.port_order)
    if missing_own:
        raise ParseError(f"netlist lacks the ports {' '.join(sorted(missing_own))}")
    with open(os.path.join(args.out, "scan_ports.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"netlist: {len(netlist.instances)} cells, {len(flops)} scan flops, {len(gates)} clock gates, "
          f"{len(chains)} chains, longest {longest}, {shift_cycles} shift cycles")
    print("flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(domains.items())))
    print(f"one clock domain per chain: {mixed} chains mix clocks, {wrong} on the wrong clock")
    print(f"synchronizer first stages: {len(first_stages)}, ending a chain: {ending}, "
          f"followed by their own second stage: {followed}")
    print(f"scan flops on no chain: {len(unchained)}, flops without scan: {len(plain)}, "
          f"flops and gates with SE not on scan_en: {len(enable_bad)}")
    for problem in problems:
        print(f"problem: {problem}")
    return 0


def main_report(args):
    summary = json.load(open(os.path.join(args.out, "chains.json")))
    simulated = {}
    finished = False
    if os.path.exists(args.log):
        for line in open(args.log):
            match = re.match(r"^SIM chain (\d+) compared (\d+) missed (\d+) first_miss (-?\d+)", line)
            if match:
                simulated[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
            if line.startswith("SIM DONE"):
                finished = True
    failed = 0
    for chain, record in sorted(summary["chains"].items(), key=lambda item: int(item[0])):
        chain = int(chain)
        notes = list(record["problems"])
        if chain not in simulated or not finished:
            notes.append("no simulation result")
        else:
            compared, missed, first = simulated[chain]
            if compared == 0:
                notes.append("no bit compared")
            elif missed:
                notes.append(f"simulation: {missed} of {compared} bits wrong, first at cycle {first}")
        verdict = "FAIL" if notes else "pass"
        failed += bool(notes)
        compared = simulated.get(chain, (0,))[0]
        print(f"chain {chain:2d} {record['clock']:4s} length {record['length']:5d} "
              f"inverts {record['inverts']} compared {compared:5d}  {verdict}" + (f"  {'; '.join(notes)}" if notes else ""))
    for problem in summary["problems"]:
        print(f"FAIL design: {problem}")
    if failed or summary["problems"]:
        print(f"SCAN FLUSH FAIL: {failed} of {len(summary['chains'])} chains fail")
        return 1
    print(f"SCAN FLUSH PASS: {len(summary['chains'])} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--cells", required=True)
    tracing.add_argument("--macros", nargs="*", default=[])
    tracing.add_argument("--extra", required=True)
    tracing.add_argument("--out", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--out", required=True)
    reporting.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return main_trace(args) if args.command == "trace" else main_report(args)
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"SCAN FLUSH FAIL: {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
