#!/usr/bin/env python3
"""Summary of a detailed router's violation report: counts by type and layer, and the densest areas.

Usage: drc_summary.py ROUTE_DRC_REPORT [--bin UM] [--top N]

The report lists each violation as a 'violation type:' line, a 'srcs:' line, an optional
'congestion information:' line, and a 'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer L' line. A line of
any other form stops the summary with an error, so that a report of another format is never
counted as clean.
"""
import argparse
import collections
import re
import sys

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def parse(path):
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            if text.startswith("srcs:") or text.startswith("congestion information:"):
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            raise SystemExit(f"{path}:{number}: unparsed line: {text}")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="side of the square areas in um")
    parser.add_argument("--top", type=int, default=10, help="areas listed")
    args = parser.parse_args()
    violations = parse(args.report)
    print(f"violations: {len(violations)}")
    by_kind = collections.Counter((v[0], v[1]) for v in violations)
    print(f"{'type':<32} {'layer':<6} {'count':>7}")
    for (kind, layer), count in by_kind.most_common():
        print(f"{kind:<32} {layer:<6} {count:>7}")
    areas = collections.Counter((int(v[2] // args.bin), int(v[3] // args.bin)) for v in violations)
    print(f"\ndensest {args.bin:g} x {args.bin:g} um areas (lower left corner, um):")
    for (bx, by), count in areas.most_common(args.top):
        print(f"  ({bx * args.bin:7.1f}, {by * args.bin:7.1f})  {count:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
