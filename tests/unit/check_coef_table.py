#!/usr/bin/env python3
"""Compares the Upscale_Filter table typed into srlr_upscale_coef with the reference model's."""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import av1_lr  # noqa: E402


def rtl_table(path):
    rows = {}
    pattern = re.compile(r"6'd(\d+)\s*:\s*coef_next\s*=\s*taps\(([^)]*)\);")
    with open(path) as source:
        for line in source:
            match = pattern.search(line)
            if match:
                phase = int(match.group(1))
                if phase in rows:
                    raise SystemExit(f"FAIL coef table: phase {phase} appears twice")
                rows[phase] = [int(value) for value in match.group(2).split(",")]
    return rows


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "srlr_upscale_coef.sv")
    rows = rtl_table(path)
    errors = 0
    if sorted(rows) != list(range(64)):
        print(f"FAIL coef table: {len(rows)} phases parsed from {path}, expected 0 to 63")
        errors += 1
    for phase, expected in enumerate(av1_lr.UPSCALE_FILTER):
        if rows.get(phase) != expected:
            print(f"FAIL coef table: phase {phase} is {rows.get(phase)}, the model has {expected}")
            errors += 1
    if errors:
        sys.exit(1)
    print("PASS coef table: 64 phases match the model")


if __name__ == "__main__":
    main()
