"""Write broken copies of a placed database, one for each of the project's floorplan and Vt checks."""
import sys

import odb

source, out_dir = sys.argv[1], sys.argv[2]


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db, db.getChip().getBlock()


# outline twice as wide and high: utilization over the L drops to about a quarter
db, block = load()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), 2 * die.xMax(), 2 * die.yMax()))
odb.write_db(db, f"{out_dir}/sparse.odb")

# a row buffer turned and moved into the notch, and a pixel port moved to the south edge
db, block = load()
die = block.getDieArea()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64")
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setLocation(die.xMax() * 3 // 4, die.yMax() * 3 // 4)
port = next(term for term in block.getBTerms() if term.getName().startswith("cdef_"))
shape = next(iter(port.getBPins())).getBoxes()[0]
layer = shape.getTechLayer()
pin = next(iter(port.getBPins()))
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(port)
odb.dbBox_create(pin, layer, die.xMax() // 2, 0, die.xMax() // 2 + 24, 240)
pin.setPlacementStatus("FIRM")
odb.write_db(db, f"{out_dir}/misplaced.odb")

# every logic cell in SLVT
db, block = load()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith(("_L", "_R")) and not name.startswith("TAPCELL"):
        master = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if master:
            inst.swapMaster(master)
odb.write_db(db, f"{out_dir}/leaky.odb")

# the supply straps over one memory removed, so that its supply pins reach no grid
db, block = load()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64")
area = macro.getBBox()
for net in (block.findNet("VDD"), block.findNet("VSS")):
    for swire in net.getSWires():
        for wire in list(swire.getWires()):
            layer = wire.getTechLayer()
            if wire.isVia() or layer is None or layer.getName() != "M5":
                continue
            if wire.xMin() < area.xMax() and area.xMin() < wire.xMax() and wire.yMin() < area.yMax() and area.yMin() < wire.yMax():
                odb.dbSBox_destroy(wire)
odb.write_db(db, f"{out_dir}/open_supply.odb")
