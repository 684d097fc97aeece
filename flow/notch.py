"""Cut the northeast quarter out of the floorplan: no rows, cells, wires or straps in the notch."""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()

die = block.getDieArea()
notch_x = die.xMax() // 2
notch_y = die.yMax() // 2
margin = block.micronsToDbu(float(os.environ["CORE_MARGIN"]))

# Routes that pass the notch's inner corner all squeeze into the cells' side of it: R9 left 40 of its 52 router
# violations within 1 um of the corner. Rows therefore keep a band free of cells along both notch edges near the
# corner, which leaves the pins there fewer and the tracks freer. The band is cut out of the rows, not blocked, so
# that the end caps and taps stand at the new row ends.
band = block.micronsToDbu(float(os.environ["NOTCH_CORNER_BAND"]))
reach = block.micronsToDbu(float(os.environ["NOTCH_CORNER_REACH"]))


def replace_row(row, pieces):
    """Replace a row by pieces (x from, x to) that start and end on its site grid."""
    site = row.getSite()
    width = site.getWidth()
    name = row.getName()
    origin_x, origin_y = row.getOrigin()
    orient = row.getOrient()
    odb.dbRow_destroy(row)
    for index, (x_from, x_to) in enumerate(pieces):
        first = origin_x + -(-(x_from - origin_x) // width) * width
        sites = (x_to - first) // width
        if sites > 0:
            odb.dbRow_create(block, name if index == 0 else f"{name}_{index}", site, first, origin_y, orient,
                             "HORIZONTAL", sites, width)


# Rows in the upper half stop one margin short of the notch's inner vertical edge, and one band shorter near the
# corner. Rows just below the notch's margin lose the band from the corner eastwards.
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() >= notch_y - margin and box.xMax() > notch_x - margin:
        end = notch_x - margin - (band if box.yMin() < notch_y + reach else 0)
        replace_row(row, [(box.xMin(), end)])
        cut += 1
    elif box.yMin() >= notch_y - margin - band and box.yMax() <= notch_y - margin:
        replace_row(row, [(box.xMin(), notch_x - margin - band), (notch_x + reach, box.xMax())])
        cut += 1

# hard placement blockage over the notch and its margin
odb.dbBlockage_create(block, notch_x - margin, notch_y - margin, die.xMax(), die.yMax())

# routing obstructions on every metal, so that neither signals nor supply straps enter the notch
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, notch_x, notch_y, die.xMax(), die.yMax())

print(f"notch: {block.dbuToMicrons(notch_x):.3f} {block.dbuToMicrons(notch_y):.3f} to the die's corner, {cut} rows cut")
odb.write_db(db, sys.argv[2])
