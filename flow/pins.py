"""Place the ports by group: cdef_ on the notch's inner edge, dst_ south, parameters, AHB and scan west, clock at the corner."""
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()


def dbu(microns):
    return block.micronsToDbu(microns)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports(*patterns):
    found = []
    for pattern in patterns:
        matched = sorted((term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())), key=lambda term: natural(term.getName()))
        if not matched:
            sys.exit(f"pins: no port matches {pattern}")
        found += matched
    return found


die = block.getDieArea()
notch_x = die.xMax() // 2
notch_y = die.yMax() // 2
horizontal = tech.findLayer(os.environ["PIN_LAYER_H"])
vertical = tech.findLayer(os.environ["PIN_LAYER_V"])
pin_width = dbu(0.024)
pin_length = dbu(0.240)
track = dbu(0.048)
track_offset = dbu(0.012)

# Groups in order along their edge: west and notch edges from south to north, south edge from west to east.
west = ports(r"lrp_valid", r"lrp_ready", r"lrp_data\[\d+\]",
             r"scan_en", r"scan_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]",
             r"hresetn", r"hsel", r"haddr\[\d+\]", r"htrans\[\d+\]", r"hwrite", r"hsize\[\d+\]", r"hburst\[\d+\]",
             r"hprot\[\d+\]", r"hready", r"hclk", r"hwdata\[\d+\]", r"hreadyout", r"hresp", r"hrdata\[\d+\]", r"irq")
corner = ports(r"clk", r"rst_n")
south = ports(r"dst_valid", r"dst_ready", r"dst_eol", r"dst_eos", r"dst_keep\[\d+\]", r"dst_data\[\d+\]")
notch = ports(r"cdef_valid", r"cdef_ready", r"cdef_eol", r"cdef_eos", r"cdef_data\[\d+\]")

placed = west + corner + south + notch
missing = [term.getName() for term in block.getBTerms() if term not in placed and term.getSigType() not in ("POWER", "GROUND")]
if missing:
    sys.exit(f"pins: ports in no group: {' '.join(missing)}")


def on_track(position):
    return track_offset + round((position - track_offset) / track) * track


def place(term, layer, x1, y1, x2, y2):
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


def spread(count, start, end, most):
    """Even pitch in whole tracks, at most 'most', centred between start and end."""
    pitch = min(most, (end - start) // max(count, 1) // track * track)
    if pitch < track:
        sys.exit("pins: edge too short for its group")
    first = (start + end - (count - 1) * pitch) // 2
    return [on_track(first + index * pitch) for index in range(count)]


# west edge, horizontal layer, between the corner and the northwest corner
for term, y in zip(west, spread(len(west), dbu(6.0), die.yMax() - dbu(6.0), dbu(0.576))):
    place(term, horizontal, 0, y - pin_width // 2, pin_length, y + pin_width // 2)

# clock and core reset on the south edge, next to the southwest corner, where the clock root is planned
for term, x in zip(corner, spread(len(corner), dbu(2.0), dbu(4.0), dbu(0.96))):
    place(term, vertical, x - pin_width // 2, 0, x + pin_width // 2, pin_length)

# restored output on the south edge, west of the A/B stores, below the output stage
for term, x in zip(south, spread(len(south), dbu(6.0), notch_x, dbu(0.96))):
    place(term, vertical, x - pin_width // 2, 0, x + pin_width // 2, pin_length)

# pixel input on the notch's inner vertical edge, facing the CDEF engine
for term, y in zip(notch, spread(len(notch), notch_y + dbu(2.0), die.yMax() - dbu(2.0), dbu(0.96))):
    place(term, horizontal, notch_x - pin_length, y - pin_width // 2, notch_x, y + pin_width // 2)

for name, group in (("west", west), ("corner", corner), ("south", south), ("notch", notch)):
    print(f"{name:7} {len(group):4d} ports")
odb.write_db(db, sys.argv[2])
