"""Functional ECO on the released layout: the logic that the patched RTL's synthesis changed, placed and routed.

The registers whose next state changed are found by comparing the released synthesis with the patched one
(flow/eco_netlist.py). Their new input cones are built in the database from the patched netlist, reusing every net
whose logic the layout already has, and the gates that fed only their old inputs are removed. The new cells are placed
beside the cells they connect to, legalized with every other cell locked, and only the touched nets lose their wires.
flow/eco_route.tcl routes them in a session of its own.

Environment: INPUT_DB (the released final database), RELEASE_NETLIST and ECO_NETLIST (the two syntheses),
STAGE_DIR, FLOW_DIR and what flow/load_corners.tcl reads.
"""
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, Signatures, endpoints, next_state_differs, plain, register_name  # noqa: E402

FIRST_STAGE = re.compile(r"(.*_sync)\.stage1(\[\d+\])?(\$.*)?$")

out = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/load_corners.tcl")
block = design.getBlock()
db = block.getDataBase()
log = open(os.path.join(out, "eco_patch.log"), "w")


def say(text):
    print(f"eco: {text}")
    log.write(text + "\n")


# pin directions of every master
directions = {}
for library in db.getLibs():
    for master in library.getMasters():
        directions[master.getName()] = {mterm.getName().split("[")[0]: mterm.getIoType()
                                        for mterm in master.getMTerms()}

leaf_kinds = ("ICG", "fake")


def signature(memo, net):
    if net.startswith("1'b"):
        return signatures.intern(("const", net[3]))
    return memo[net]


# Registers whose next state changed, from the two syntheses at their generic gates, before technology mapping
# spreads a small change over unrelated logic. A register's inputs (data, enable, reset) are compared together.
signatures = Signatures(leaf_kinds)
generic = {}
generic_netlists = {}
for side in ("RELEASE", "PATCHED"):
    netlist = Netlist(os.environ[f"GENERIC_{side}"], directions)
    memo = signatures.of_netlist(netlist)
    generic[side] = {point: signature(memo, net) for point, net in endpoints(netlist, leaf_kinds).items()}
    generic_netlists[side] = netlist


def grouped(points):
    result = {}
    for point, number in points.items():
        key = point[:2]
        result.setdefault(key, []).append((point[2:], number))
    return {key: sorted(value) for key, value in result.items()}


release_points = grouped(generic["RELEASE"])
patched_points = grouped(generic["PATCHED"])
for point in sorted(set(release_points) ^ set(patched_points)):
    side = "patched" if point in patched_points else "released"
    say(f"only in the {side} synthesis: {point}")
if set(release_points) - set(patched_points):
    sys.exit("eco: the patch removes registers, cells or ports, which this stage does not take out")
new_registers = sorted(point for point in set(patched_points) - set(release_points))
if any(point[0] != "register" for point in new_registers):
    sys.exit("eco: the patch adds cells or ports other than registers, which this stage does not place")
changed = sorted(point for point in patched_points
                 if point in new_registers or patched_points[point] != release_points[point])
# Synthesis can build unchanged logic from other gates when the design around it changes. A register whose gates
# differ but whose next state is the same on 8,192 random values of every register, port and macro output is left
# alone; the sign-off's equivalence of the final netlist with the patched synthesis is the proof.
different = set(next_state_differs(generic_netlists["RELEASE"], generic_netlists["PATCHED"],
                                   [point[1] for point in changed if point not in new_registers]))
same = [point for point in changed if point not in new_registers and point[1] not in different]
changed = [point for point in changed if point not in same]
say(f"{len(same)} registers with other gates but the same next state on random values, left alone")
for point in same:
    say(f"  {point[1]}")
say(f"{len(changed)} registers changed")
for point in changed:
    say(f"  {point[1]}")
    if point[0] != "register":
        sys.exit(f"eco: {point} changed; only registers are patched")

# the patched gate-level netlist, whose cones are built, and the released one, whose nets the layout may still have
release = Netlist(os.environ["RELEASE_NETLIST"], directions)
patched = Netlist(os.environ["ECO_NETLIST"], directions)
release_signature = signatures.of_netlist(release)
patched_signature = signatures.of_netlist(patched)
patched_registers = patched.registers()

# the layout's cells and nets by their plain names
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
nets = {plain(net.getName()): net for net in block.getNets()}
registers = {}
for name, inst in instances.items():
    if inst.getMaster().getName().startswith(("DFF", "SDF")):
        registers[register_name(name)] = inst

# nets of the released netlist by signature, where the layout still has a net of that name with a driver
release_nets = {}
for net, number in release_signature.items():
    release_nets.setdefault(number, []).append(net)


def driven(net):
    return net is not None and (any(iterm.isOutputSignal() for iterm in net.getITerms())
                                or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()))


def existing(number):
    for name in sorted(release_nets.get(number, [])):
        net = nets.get(name)
        if driven(net):
            return net
    return None


created_cells = []
created_nets = []
built = {}


def new_net(stem=None):
    net = odb.dbNet_create(block, f"eco_net_{len(created_nets)}")
    created_nets.append(net)
    return net


def behind_port_buffer(net):
    """An input port's net reaches the logic through the buffer that the flow put at the port (buffer_ports):
    new loads go on that buffer's output, not on the port's own net. In R20 the patch put cfg_ack's and
    stream_fault's gates on rst_n's port net, and sign-off's electrical check failed on port_buffers."""
    if net is None or not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return net
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"eco: input port net {net.getName()} reaches {len(loads)} pins, not one port buffer")
    outputs = [iterm.getNet() for iterm in loads[0].getInst().getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(outputs) != 1:
        sys.exit(f"eco: the port buffer of {net.getName()} drives no net")
    return outputs[0]


def realize(net_name):
    """The layout's net for a net of the patched netlist, building its driver and cone where the layout lacks it."""
    number = signature(patched_signature, net_name)
    if number in built:
        return built[number]
    found = behind_port_buffer(existing(number))
    if found is not None:
        built[number] = found
        return found
    if net_name.startswith("1'b") or patched.driver.get(net_name, ("", ""))[0] and \
            patched.cells[patched.driver[net_name][0]][0].startswith(("TIEHI", "TIELO")):
        value = net_name[3] if net_name.startswith("1'b") else \
            ("1" if patched.cells[patched.driver[net_name][0]][0].startswith("TIEHI") else "0")
        master_name, pin = os.environ["TIEHI_CELL" if value == "1" else "TIELO_CELL"].split()
        index = len(created_cells)
        inst = odb.dbInst_create(block, db.findMaster(master_name), f"eco_cell_{index}")
        created_cells.append(inst)
        result = new_net(f"{index}")
        inst.findITerm(pin).connect(result)
    elif net_name in patched.inputs:
        bterm = block.findBTerm(net_name)
        result = behind_port_buffer(bterm.getNet() if bterm is not None else None)
        if result is None:
            sys.exit(f"eco: input {net_name} has no net in the layout")
    elif net_name not in patched.driver:
        sys.exit(f"eco: {net_name} has no driver in the patched netlist")
    else:
        cell, pin = patched.driver[net_name]
        kind, pins = patched.cells[cell]
        if patched.is_register(cell):
            inst = registers.get(register_name(cell))
            if inst is None:
                sys.exit(f"eco: register {register_name(cell)} is not in the layout")
            result = inst.findITerm(pin).getNet()
            if result is None:
                result = new_net(f"{len(created_nets)}")
                inst.findITerm(pin).connect(result)
        elif kind.startswith(leaf_kinds):
            inst = instances.get(cell)
            if inst is None:
                sys.exit(f"eco: cell {cell} is not in the layout")
            result = inst.findITerm(pin).getNet()
        else:
            master = db.findMaster(kind)
            index = len(created_cells)
            inst = odb.dbInst_create(block, master, f"eco_cell_{index}")
            created_cells.append(inst)
            result = new_net(f"{index}")
            for input_pin, input_net in sorted(pins.items()):
                if patched.direction(kind, input_pin) == "OUTPUT":
                    continue
                inst.findITerm(input_pin).connect(realize(input_net))
            inst.findITerm(pin).connect(result)
    built[number] = result
    return result


# remember every net's pins, so that the nets whose pins change lose their wires
def net_pins(net):
    return sorted([f"{plain(i.getInst().getName())}/{i.getMTerm().getName()}" for i in net.getITerms()]
                  + [b.getName() for b in net.getBTerms()])


pins_before = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}
start_nets = set(pins_before)
start_status = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts()}
start_place = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
               for inst in block.getInsts()}

# fill comes out and goes back in the final stage
fill_prefixes = tuple(os.environ["FILL_CELLS"].split())
fill = [inst for inst in block.getInsts() if inst.getMaster().getName() in fill_prefixes]
for inst in fill:
    odb.dbInst_destroy(inst)
say(f"{len(fill)} fill cells removed")

# incremental global routing follows every change from here
design.evalTclString("global_route -start_incremental")

# new inputs for the changed registers
old_inputs = []
# new registers as scan flip-flops under the patched netlist's names, so that their loads find them; their clock,
# scan enable and scan link come from their neighbour once they are placed
scan_enable = block.findBTerm("scan_en").getNet()
added_registers = []
for _, register in new_registers:
    cell = patched_registers[register]
    kind = patched.cells[cell][0]
    master = db.findMaster(kind.replace("DFFHQN", "SDFH"))
    if not kind.startswith("DFFHQN") or master is None:
        sys.exit(f"eco: new register {register} is a {kind}, which has no scan twin")
    inst = odb.dbInst_create(block, master, cell)
    registers[register] = inst
    created_cells.append(inst)
    added_registers.append((register, cell, inst))

for _, register in changed:
    cell = patched_registers.get(register)
    if cell is None or register not in registers:
        sys.exit(f"eco: register {register} is missing from the patched netlist or the layout")
    kind, pins = patched.cells[cell]
    inst = registers[register]
    iterm = inst.findITerm("D")
    old = iterm.getNet()
    new = realize(pins["D"])
    if old is not None and old.getId() == new.getId():
        continue
    iterm.disconnect()
    iterm.connect(new)
    if old is not None:
        old_inputs.append(old)
say(f"{len(created_cells)} cells and {len(created_nets)} nets built")

# gates that now drive nothing, back through their inputs
removed_cells = []
work = [net.getName() for net in old_inputs]
while work:
    net = block.findNet(work.pop())
    if net is None:
        continue
    if any(not i.isOutputSignal() for i in net.getITerms()) or any(b.getIoType() != "INPUT" for b in net.getBTerms()):
        continue
    for iterm in [i for i in net.getITerms() if i.isOutputSignal()]:
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith(("DFF", "SDF", "ICG", "fake", "TAP")):
            continue
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if any(any(not load.isOutputSignal() for load in output.getITerms()) or output.getBTerms()
               for output in outputs):
            continue
        inputs = [i.getNet().getName() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        removed_cells.append((inst.getName(), name))
        odb.dbInst_destroy(inst)
        work.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        pins_before.pop(net.getName(), None)
        odb.dbNet_destroy(net)
say(f"{len(removed_cells)} cells removed")

# places beside the cells they connect to
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


placed = set()
for _ in range(len(created_cells) + 1):
    progress = False
    for inst in created_cells:
        if inst.getId() in placed:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getId() == inst.getId():
                    continue
                if neighbour.getId() in placed or neighbour.getName() in start_status:
                    points.append(centre(neighbour))
        if not points:
            continue
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        placed.add(inst.getId())
        progress = True
    if not progress:
        break
if len(placed) != len(created_cells):
    sys.exit("eco: some new cells connect to no placed cell")

# The first places are the mean of each cell's placed neighbours. In R19 that left the claim cone's last gate
# 180 um from its register, with 1.2 ns of gates and wire on the path and 381 ps of slew at the register. The new
# cells then move together, each to the weighted mean of the pins that it shares a net with (the clique model,
# 1/(pins - 1) on each pin; the clock, the scan enable and every net of more than HIGH_FANOUT pins are left out),
# so that a chain of new gates spreads along the line between its fixed ends.
HIGH_FANOUT = 16
RELAXATION_PASSES = 60
position = {inst.getId(): centre(inst) for inst in created_cells}
movable = set(position)


def pin_point(iterm):
    inst = iterm.getInst()
    if inst.getId() in movable:
        return position[inst.getId()]
    return centre(inst)


for _ in range(RELAXATION_PASSES):
    for inst in created_cells:
        sx = sy = weight = 0.0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            if net.getId() == scan_enable.getId():
                continue
            others = [other for other in net.getITerms() if other.getInst().getId() != inst.getId()]
            if not others or len(others) + 1 > HIGH_FANOUT:
                continue
            share = 1.0 / len(others)
            for other in others:
                px, py = pin_point(other)
                sx += share * px
                sy += share * py
                weight += share
        if weight:
            position[inst.getId()] = (int(sx / weight), int(sy / weight))
for inst in created_cells:
    x, y = position[inst.getId()]
    box = inst.getBBox()
    inst.setLocation(x - (box.xMax() - box.xMin()) // 2, y - (box.yMax() - box.yMin()) // 2)

# A new register takes the clock net of the nearest register on the same clock in the patched netlist, and goes
# into that register's scan chain right after it. A synchronizer's first stage is never chosen, since its chain
# link must stay its own second stage.
def distance(a, b):
    (ax, ay), (bx, by) = centre(a), centre(b)
    return abs(ax - bx) + abs(ay - by)


stitched = []
for register, cell, inst in added_registers:
    clock = patched.cells[cell][1]["CLK"]
    candidates = []
    for other, other_cell in patched_registers.items():
        if other == register or patched.cells[other_cell][1].get("CLK") != clock or other not in registers:
            continue
        neighbour = registers[other]
        if neighbour.getName() not in start_status or FIRST_STAGE.match(plain(neighbour.getName())):
            continue
        candidates.append((distance(inst, neighbour), other, neighbour))
    for _, other, neighbour in sorted(candidates, key=lambda item: (item[0], item[1])):
        link = neighbour.findITerm("QN").getNet()
        if link is None:
            continue
        next_inputs = [i for i in link.getITerms() if i.getMTerm().getName() == "SI"]
        if len(next_inputs) != 1:
            continue
        inst.findITerm("CLK").connect(neighbour.findITerm("CLK").getNet())
        # the scan enable as the neighbour has it, behind whatever the flow built between it and the port
        inst.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
        output = inst.findITerm("QN").getNet()
        if output is None:
            output = new_net()
            inst.findITerm("QN").connect(output)
        following = next_inputs[0]
        following.disconnect()
        following.connect(output)
        inst.findITerm("SI").connect(link)
        stitched.append((register, other, plain(following.getInst().getName())))
        say(f"new register {register}: clock and scan chain after {other}, before "
            f"{plain(following.getInst().getName())}")
        break
    else:
        sys.exit(f"eco: no register on the clock of {register} to take its clock and scan link from")

for inst in block.getInsts():
    if inst.getName() in start_status:
        inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in start_status:
        inst.setPlacementStatus(start_status[inst.getName()])
design.evalTclString("check_placement -verbose")

# Setup repair of the new cones before routing. The new cells come from synthesis at their smallest sizes and
# nearly all in RVT, and the repair rounds after routing only swap Vt, size up and swap pins, with no new buffers:
# in R19 the routed patch read -433.7 ps at SS on claim_waiting, -80.9 ps on the parameter FIFO's claim bits, and
# 381 ps of slew at claim_waiting's D pin. Here the released cells keep the release's extraction
# (RELEASE_SPEF, read over the placement estimate), the new and changed nets have the placement estimate, and the
# repair works with no margin, so that it reaches only endpoints that the patch made late, with every move that
# it has (sizes, Vt, buffers). Hold is left to the rounds, which judge it on the routed wires.
# The release's extraction without the nets whose pins the patch changed, which keep the placement estimate
def filtered_spef(source, target, dropped):
    dropped = {name.replace("\\", "") for name in dropped}
    names = {}
    kept = removed = 0
    with open(source) as src, open(target, "w") as dst:
        section = None
        skipping = False
        for line in src:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = names.get(key, key.replace("\\", "")) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif section == "map" and line.strip() and not line.startswith("*"):
                sys.exit(f"eco: unparsed line in the name map of {source}: {line.strip()}")
            if not skipping:
                dst.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section != "nets" or not names:
        sys.exit(f"eco: {source} has no name map or no nets")
    return kept, removed


changed_nets = [net.getName() for net in block.getNets()
                if not net.isSpecial() and pins_before.get(net.getName()) != net_pins(net)]
changed_nets += sorted(start_nets - {net.getName() for net in block.getNets()})
kept, removed = filtered_spef(os.environ["RELEASE_SPEF"], os.path.join(out, "release_unchanged.spef"), changed_nets)
say(f"release extraction: {kept} nets kept, {removed} nets whose pins changed left to the placement estimate")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_mode $::env(FUNC_SDC)")
design.evalTclString("estimate_parasitics -placement")
design.evalTclString(f"read_spef -corner slow {out}/release_unchanged.spef")
design.evalTclString(f"read_spef -corner fast {out}/release_unchanged.spef")
design.evalTclString("set_case_analysis 0 [get_ports {scan_en scan_mode}]")
design.evalTclString(f"tee -file {out}/timing_placed.rpt -quiet "
                     "{report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 "
                     "-group_path_count 3}")
design.evalTclString("repair_design -slew_margin 0 -cap_margin 0 -verbose")
design.evalTclString("repair_timing -setup -setup_margin 0 -verbose")
design.evalTclString(f"tee -file {out}/timing_repaired.rpt -quiet "
                     "{report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 "
                     "-group_path_count 3}")
design.evalTclString(f"tee -file {out}/timing_repaired.rpt -append -quiet "
                     "{report_check_types -max_slew -max_capacitance -max_fanout}")
repaired = [inst for inst in block.getInsts() if inst.getName() not in start_place]
changed_cells = [inst for inst in block.getInsts() if inst.getName() in start_place
                 and start_place[inst.getName()][0] != inst.getMaster().getName()]
say(f"setup repair: {len(repaired) - len(created_cells)} cells added, {len(changed_cells)} released cells "
    f"resized or swapped in Vt")
for inst in block.getInsts():
    name = inst.getName()
    if name in start_place and start_place[name][0] == inst.getMaster().getName():
        inst.setPlacementStatus("LOCKED")
    elif inst.getPlacementStatus() == "LOCKED":
        inst.setPlacementStatus("PLACED")
design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in start_status:
        inst.setPlacementStatus(start_status[inst.getName()])
design.evalTclString("check_placement -verbose")

# wires of the nets whose pins changed, of the new nets, and of every cell that was resized or moved
touched = []
touched_names = set()
moved = {inst.getName() for inst in block.getInsts() if inst.getName() in start_place
         and start_place[inst.getName()] != (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())}
for net in block.getNets():
    if net.isSpecial():
        continue
    if pins_before.get(net.getName()) != net_pins(net) or any(i.getInst().getName() in moved
                                                                 for i in net.getITerms()):
        touched.append(net)
        touched_names.add(net.getName())
for net in touched:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
say(f"{len(touched)} nets touched")
design.evalTclString(f"global_route -end_incremental -congestion_report_file {out}/congestion.rpt")
design.evalTclString(f"write_db {out}/eco_placed.odb")

with open(os.path.join(out, "patch.json"), "w") as handle:
    json.dump({
        "changed_registers": [point[1] for point in changed],
        "registers_added": [{"register": r, "after": a, "before": b} for r, a, b in stitched],
        "cells_added": [(inst.getName(), inst.getMaster().getName()) for inst in block.getInsts()
                        if inst.getName() not in start_place],
        "cells_changed": sorted([name, start_place[name][0], block.findInst(name).getMaster().getName()]
                                for name in moved),
        "cells_removed": removed_cells,
        "fill_removed": len(fill),
        "nets_touched": sorted(net.getName() for net in touched),
    }, handle, indent=1)
with open(os.path.join(out, "touched.txt"), "w") as handle:
    handle.write(f"{len(touched)}\n")
