"""Stitch the scan chains by location: chains 0 to 15 on clk, chain 16 on hclk, each a loop that starts and ends by the west edge.

Each domain's flops are cut into horizontal bands, one per chain. A chain runs east along the lower half of its band and
back west along the upper half, so that both of its ports sit on the west edge. The first stage of a synchronizer is
always followed by its own second stage, so that it feeds nothing but that stage and never ends a chain.
"""
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

CHAINS = {"clk": list(range(16)), "hclk": [16]}
FIRST_STAGE = re.compile(r"(.*_sync)\.stage1(\[\d+\])?(\$.*)?$")


roots = {}


def clock_root(inst):
    """Follow the clock pin back through clock gates and buffers to a port, once per clock net."""
    start = inst.findITerm("CLK").getNet()
    if start is None:
        return None
    if start.getId() in roots:
        return roots[start.getId()]
    net = start
    root = None
    for _ in range(32):
        terms = list(net.getBTerms())
        if terms:
            root = terms[0].getName()
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "HB")):
            net = next(iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal())
        else:
            break
    roots[start.getId()] = root
    return root


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    sys.exit("scan_stitch: no scan flops")
domains = {clock: [] for clock in CHAINS}
for inst in flops:
    root = clock_root(inst)
    if root not in domains:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {root}, not from a scan clock")
    domains[root].append(inst)

def second_stage(first):
    """The flop whose D the first stage reaches through the reset gating, at most three gates deep."""
    frontier = [first.findITerm("QN").getNet()]
    for _ in range(4):
        found = set()
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = iterm.getInst()
                if cell.getMaster().getName().startswith("SDFH"):
                    if iterm.getMTerm().getName() == "D":
                        found.add(cell)
                else:
                    following += [out.getNet() for out in cell.getITerms() if out.isOutputSignal() and out.getNet()]
        if found:
            if len(found) != 1:
                sys.exit(f"scan_stitch: {first.getName()} feeds {len(found)} flops")
            return found.pop()
        frontier = following
    sys.exit(f"scan_stitch: no second stage for {first.getName()}")


# synchronizer first stages travel with their second stage
partner = {inst: second_stage(inst) for inst in flops if FIRST_STAGE.match(inst.getName())}


def drop_dead(net):
    """Remove the tie cell or buffer that drove a scan output in the RTL, and what fed it, once nothing reads it."""
    while net is not None and not net.getBTerms() and all(iterm.isOutputSignal() for iterm in net.getITerms()):
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        inputs = [iterm.getNet() for inst in drivers for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        for inst in drivers:
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = inputs[0] if inputs else None


for clock, chain_ids in CHAINS.items():
    seconds = {partner[inst] for inst in domains[clock] if inst in partner}
    units = [[inst, partner[inst]] if inst in partner else [inst] for inst in domains[clock] if inst not in seconds]
    units.sort(key=lambda unit: (unit[0].getLocation()[1], unit[0].getLocation()[0]))
    count = len(chain_ids)
    for index, chain in enumerate(chain_ids):
        band = units[index * len(units) // count:(index + 1) * len(units) // count]
        half = len(band) // 2
        outward = sorted(band[:half], key=lambda unit: unit[0].getLocation()[0])
        back = sorted(band[half:], key=lambda unit: -unit[0].getLocation()[0])
        order = [inst for unit in outward + back for inst in unit]
        if not order:
            sys.exit(f"scan_stitch: chain {chain} is empty")

        # scan_in -> SI ... QN -> SI ... QN -> scan_out
        port = block.findBTerm(f"scan_in[{chain}]")
        source = port.getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_in_{chain}")
            port.connect(source)
        for inst in order:
            inst.findITerm("SI").connect(source)
            source = inst.findITerm("QN").getNet()
            if source is None:
                source = odb.dbNet_create(block, f"scan_chain{chain}_{inst.getId()}")
                inst.findITerm("QN").connect(source)
        port = block.findBTerm(f"scan_out[{chain}]")
        old = port.getNet()
        port.disconnect()
        port.connect(source)
        drop_dead(old)
        print(f"chain {chain:2d} ({clock}): {len(order):5d} flops, {order[0].getName()} to {order[-1].getName()}")

odb.write_db(db, sys.argv[2])
