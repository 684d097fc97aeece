"""Place the ten memories by the data flow: row buffers under the notch, context store by the upscaler, A/B stores southeast."""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def dbu(microns):
    return block.micronsToDbu(microns)


def snap(value, grid):
    return -(-value // grid) * grid


def memories(master):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master), key=lambda inst: inst.getName())
    if not found:
        sys.exit(f"macros: no instance of {master}")
    return found


def place(inst, x, y, orient):
    """Put the macro's lower-left corner at (x, y) or just above and right of it, on the site and M4 track grids."""
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    x = snap(x, site_width)
    y = snap(y, track_pitch)
    inst.setLocation(x - box.xMin(), y - box.yMin())
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName():50} {inst.getMaster().getName():20} {orient:3} at {block.dbuToMicrons(x):8.3f} {block.dbuToMicrons(y):8.3f}")
    return x


die = block.getDieArea()
notch_x = die.xMax() // 2
notch_y = die.yMax() // 2
margin = dbu(float(os.environ["CORE_MARGIN"]))
channel = dbu(float(os.environ["ROWBUF_CHANNEL"]))
site_width = block.getRows()[0].getSite().getWidth()
track_pitch = dbu(0.048)

# The macro pins are all on the west edge (M4) in R0, and on the east edge when mirrored (MY).

# Row buffers: a band just below the notch's inner corner. Pairs stand back to back, and each pair's pins face the
# next pair's across a shared channel, so every channel serves two macros. The first macro faces open logic.
row_buffers = memories("fakeregfile_64x64")
width = row_buffers[0].getMaster().getWidth()
height = row_buffers[0].getMaster().getHeight()
pairs = (len(row_buffers) - 1) // 2
band_width = len(row_buffers) * width + pairs * channel
band_top = notch_y - dbu(float(os.environ["ROWBUF_NOTCH_GAP"]))
x = notch_x - band_width // 2
for index, inst in enumerate(row_buffers):
    orient = "R0" if index % 2 == 0 else "MY"
    x = place(inst, x, band_top - height, orient) + width + (channel if orient == "MY" else 0)

# Context store: northwest, flush with the north core edge, pins east towards the upscaler behind the cdef_ pins.
context = memories("fakeram_256x64")[0]
upscaler_width = dbu(28.0)
place(context, notch_x - margin - upscaler_width - context.getMaster().getWidth(),
      die.yMax() - margin - context.getMaster().getHeight() - track_pitch, "MY")

# A/B stores: southeast corner, flush with the south and east core edges, facing each other across a channel.
ab_stores = memories("fakeregfile_128x64")
width = ab_stores[0].getMaster().getWidth()
x = place(ab_stores[0], die.xMax() - margin - 2 * width - channel - 2 * site_width, margin, "MY") + width + channel
place(ab_stores[1], x, margin, "R0")

odb.write_db(db, sys.argv[2])
