"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Checked: utilization over the L, nothing in the notch, keep-outs around the memories, pin sides per group,
memory orientation with pins facing a free channel, signals on M1 to M7 only, and the scan chains once stitched.
"""
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from l_utilization import l_utilization  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--config", default="flow/config.mk")
args = parser.parse_args()

settings = {}
for line in open(args.config):
    found = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
    if found:
        settings[found.group(1)] = found.group(2)

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.micronsToDbu
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
notch = (width // 2, height // 2, width, height)

# outline and utilization
aspect = width / height
check(1.4 <= aspect <= 1.6, f"outline aspect {aspect:.2f} is not about 1.5")
l_area, cells, memories = l_utilization(block)
utilization = 100.0 * (cells + memories) / l_area
check(52.0 <= utilization <= 70.0, f"utilization over the L {utilization:.1f}% is outside 52% to 70%")

# nothing in the notch: rows, cells and supply wires (the routing obstructions over it keep signal wires out)
for row in block.getRows():
    check(not overlaps(box(row.getBBox()), notch), f"row {row.getName()} enters the notch")
for inst in block.getInsts():
    check(not overlaps(box(inst.getBBox()), notch), f"instance {inst.getName()} enters the notch")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            check(not overlaps(box(wire), notch), f"supply wire of {net.getName()} on {wire.getTechLayer().getName() if wire.getTechLayer() else 'via'} enters the notch")
blockages = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
check(any(b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3] for b in blockages), "no hard placement blockage covers the notch")
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        covered = any(obstruction.getBBox().getTechLayer() == layer and box(obstruction.getBBox()) == notch for obstruction in block.getObstructions())
        check(covered, f"no routing obstruction covers the notch on {layer.getName()}")

# keep-outs: no standard cell within the halo of a memory
halo = dbu(float(settings["MACRO_HALO"]))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 10, f"{len(macros)} memories, expected 10")
for macro in macros:
    outer = box(macro.getBBox())
    kept = (outer[0] - halo, outer[1] - halo, outer[2] + halo, outer[3] + halo)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if overlaps(box(inst.getBBox()), kept):
            failures.append(f"{inst.getName()} lies within the keep-out of {macro.getName()}")
            break

# memory orientation: pins (west edge in R0) must face at least a channel's width of free core
channel = dbu(float(settings["ROWBUF_CHANNEL"]))
margin = dbu(float(settings["CORE_MARGIN"]))
for macro in macros:
    orient = macro.getOrient()
    check(orient in ("R0", "MY"), f"{macro.getName()} is in {orient}, only R0 and MY keep its pins upright")
    outer = box(macro.getBBox())
    if orient == "R0":
        facing = (outer[0] - channel, outer[1], outer[0], outer[3])
    else:
        facing = (outer[2], outer[1], outer[2] + channel, outer[3])
    inside = facing[0] >= margin and facing[2] <= width - margin
    clear = all(not overlaps(facing, box(other.getBBox())) for other in macros if other is not macro)
    check(inside and clear and not overlaps(facing, notch), f"pins of {macro.getName()} do not face a free channel of {settings['ROWBUF_CHANNEL']} um")

# pin sides per group
sides = [
    (r"cdef_.*", "notch", lambda b: b[2] == notch[0] and b[1] >= notch[1]),
    (r"dst_.*", "south", lambda b: b[1] == 0),
    (r"(clk|rst_n)", "south near the southwest corner", lambda b: b[1] == 0 and b[2] <= dbu(10.0)),
    (r"(lrp_.*|h.*|irq|scan_.*)", "west", lambda b: b[0] == 0),
]
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(term.getBPins())
    if not pins:
        failures.append(f"port {term.getName()} is not placed")
        continue
    shape = pins[0].getBoxes()[0]
    layer = shape.getTechLayer().getName()
    check(layer in ("M4", "M5"), f"port {term.getName()} is on {layer}")
    for pattern, side, rule in sides:
        if re.fullmatch(pattern, term.getName()):
            check(rule(box(shape)), f"port {term.getName()} is not on the {side} edge")
            break
    else:
        failures.append(f"port {term.getName()} belongs to no group")

# signals on M1 to M7 only: the flow's settings and whatever is routed
top = tech.findLayer("M7").getRoutingLevel()
for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    highest = settings[key].split("-")[-1]
    check(tech.findLayer(highest).getRoutingLevel() <= top, f"{key} reaches {highest}")
if block.getMaxRoutingLayer():
    check(block.getMaxRoutingLayer() <= top, f"the database's top routing layer is level {block.getMaxRoutingLayer()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            failures.append(f"net {net.getName()} is routed on {layer.getName()}")
            break

# scan chains, once stitched: each runs from its scan_in to its scan_out through buffers only, every scan flop is on
# exactly one chain, and a chain keeps to one clock (chains 0 to 15 on clk, chain 16 on hclk)
def through_buffers(net):
    """The scan inputs and ports that a net reaches through buffers and inverters."""
    loads, ports, frontier = [], [], [net]
    while frontier:
        net = frontier.pop()
        ports += [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if cell.getMaster().getName().startswith(("BUF", "INV", "HB")):
                frontier += [out.getNet() for out in cell.getITerms() if out.isOutputSignal() and out.getNet()]
            else:
                loads.append(iterm)
    return loads, ports


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        terms = list(net.getBTerms())
        if terms:
            return terms[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        pin = "CLK" if cell.getMaster().getName().startswith("ICG") else None
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal() and (pin is None or iterm.getMTerm().getName() == pin)]
        net = inputs[0].getNet() if inputs else None
    return None


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if scan_flops:
    check(not plain_flops, f"{len(plain_flops)} flops are not scan flops")
    clock_cache = {}
    on_chain = set()
    for chain in range(17):
        expected = "hclk" if chain == 16 else "clk"
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        while True:
            loads, ports = through_buffers(net) if net else ([], [])
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if ports == [f"scan_out[{chain}]"] and not scan_loads:
                break
            if len(scan_loads) != 1 or ports:
                failures.append(f"chain {chain} breaks after {length} flops")
                break
            flop = scan_loads[0].getInst()
            if flop.getId() in on_chain:
                failures.append(f"chain {chain} reaches {flop.getName()} twice")
                break
            on_chain.add(flop.getId())
            net_id = flop.findITerm("CLK").getNet().getId()
            if net_id not in clock_cache:
                clock_cache[net_id] = clock_port(flop)
            check(clock_cache[net_id] == expected, f"chain {chain} holds {flop.getName()} on {clock_cache[net_id]}")
            length += 1
            net = flop.findITerm("QN").getNet()
        print(f"scan chain {chain:2d}: {length} flops")
    missing = len(scan_flops) - len(on_chain)
    check(missing == 0, f"{missing} scan flops are on no chain")
else:
    failures.append(f"scan: not inserted, {len(plain_flops)} plain flops")

print(f"outline {block.dbuToMicrons(width):.3f} x {block.dbuToMicrons(height):.3f} um, aspect {aspect:.2f}, L {l_area:.1f} um2, utilization {utilization:.1f}%")
for failure in failures[:50]:
    print(f"FAIL: {failure}")
if failures:
    print(f"{len(failures)} failure(s)")
    sys.exit(1)
print("PASS")
