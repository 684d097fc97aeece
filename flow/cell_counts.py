#!/usr/bin/env python3
"""Cell counts and areas of the synthesized netlist, by kind and by threshold voltage."""
import json
import os
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = float(found.group(1)) * float(found.group(2))
    return sizes


def kind(cell, macros):
    if cell in macros:
        return "macros"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|INV|HB)", cell):
        return "buffers and inverters"
    if cell.startswith("TIE"):
        return "ties"
    return "logic"


text = open(sys.argv[1]).read()
stat = json.loads(text[text.index("{\n"):])
counts = stat["design"]["num_cells_by_type"]
macros = set(os.environ["MACROS"].split())
sizes = lef_sizes(os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split())

kinds = {}
vts = {}
for cell, count in counts.items():
    group = kinds.setdefault(kind(cell, macros), [0, 0.0])
    group[0] += count
    group[1] += count * sizes[cell]
    if cell not in macros:
        vt = cell.rsplit("_", 1)[-1]
        vts[vt] = vts.get(vt, 0) + count

order = ["logic", "flops", "clock gates", "buffers and inverters", "ties", "macros"]
total_cells = sum(kinds[name][0] for name in kinds if name != "macros")
print(f"{'kind':24} {'cells':>8} {'area_um2':>10}")
for name in order:
    if name in kinds:
        print(f"{name:24} {kinds[name][0]:8d} {kinds[name][1]:10.1f}")
print(f"{'standard cells':24} {total_cells:8d} {sum(v[1] for k, v in kinds.items() if k != 'macros'):10.1f}")
for vt in sorted(vts):
    print(f"vt {vt:21} {vts[vt]:8d} {100.0 * vts[vt] / total_cells:9.1f}%")
