"""Share of SLVT cells among the logic cells of a placed block (at most 25% for the standby leakage budget)."""
import argparse
import sys

import odb

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--max", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # Taps, endcaps, fill and decap carry no logic and are left out of the count.
    counts = {name: 0 for name in FLAVOURS.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        name = master.getName()
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        suffix = name.rsplit("_", 1)[-1]
        if suffix not in FLAVOURS:
            print(f"FAIL: {name} has no known threshold voltage")
            sys.exit(1)
        counts[FLAVOURS[suffix]] += 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL: no logic cells")
        sys.exit(1)
    for flavour, count in counts.items():
        print(f"{flavour:5} {count:8d} {100.0 * count / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.max}%")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
