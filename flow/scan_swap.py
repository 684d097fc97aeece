"""Replace every flop with its scan twin and hang its scan enable on scan_en. The chains are stitched after placement."""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# SDFHxN has the clock, D and QN pins of DFFHQNxN and adds SE and SI. The master can't be swapped in place, so each
# flop is rebuilt under its own name on the same nets, which keeps the register names for equivalence.
scan_enable = block.findBTerm("scan_en").getNet()
swapped = {}
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if not name.startswith("DFF"):
        continue
    if not name.startswith("DFFHQN"):
        sys.exit(f"scan_swap: {inst.getName()} is a {name}, which has no scan twin")
    twin = db.findMaster(name.replace("DFFHQN", "SDFH"))
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {name}")
    flop = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, twin, flop)
    for pin, net in nets.items():
        if net is not None:
            inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(scan_enable)
    swapped[name] = swapped.get(name, 0) + 1

for name, count in sorted(swapped.items()):
    print(f"{name:24} -> {name.replace('DFFHQN', 'SDFH'):22} {count:6d}")
print(f"scan_swap: {sum(swapped.values())} flops")
odb.write_db(db, sys.argv[2])
