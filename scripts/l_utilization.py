"""Utilization of the placed block over its L-shaped area (the die less the northeast quarter)."""
import argparse
import sys

import odb


def l_utilization(block):
    """Return (L area, cell area, memory area) in um2. Taps and endcaps count as cells; the fillers and decaps
    that the final stage puts into the gaps do not, so that a routed database reads as its placement."""
    die = block.getDieArea()
    to_um = block.dbuToMicrons
    width = to_um(die.xMax() - die.xMin())
    height = to_um(die.yMax() - die.yMin())
    l_area = width * height - (width / 2) * (height / 2)
    cells = 0.0
    memories = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = to_um(master.getWidth()) * to_um(master.getHeight())
        if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if master.isBlock():
            memories += area
        else:
            cells += area
    return l_area, cells, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--min", type=float, default=52.0, help="lowest utilization in percent")
    parser.add_argument("--max", type=float, default=70.0, help="highest utilization in percent")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    l_area, cells, memories = l_utilization(block)
    utilization = 100.0 * (cells + memories) / l_area
    print(f"L area {l_area:.1f} um2, cells {cells:.1f} um2, memories {memories:.1f} um2, utilization {utilization:.1f}%")
    if not args.min <= utilization <= args.max:
        print(f"FAIL: utilization over the L is outside {args.min}% to {args.max}%")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
