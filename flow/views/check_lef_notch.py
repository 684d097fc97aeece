"""Fail when an obstruction or a pin shape of the abstract LEF, on any layer, enters the notch."""
import re
import sys
from decimal import Decimal

path = sys.argv[1]
failures = []
units = None
size = None
section = None
layer = None
pins = 0
shapes = {}

for number, line in enumerate(open(path), 1):
    words = line.split()
    if not words:
        continue
    if words[:2] == ["DATABASE", "MICRONS"]:
        units = int(words[2])
    elif words[0] == "SIZE":
        size = (Decimal(words[1]), Decimal(words[3]))
    elif words[0] == "PIN":
        section = "pin " + words[1]
        pins += 1
    elif words[0] == "OBS":
        section = "OBS"
    elif words[0] == "END" and section == "OBS":
        section = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and section:
        if len(words) != 6 or words[5] != ";" or units is None or size is None:
            failures.append(f"line {number}: can't read '{line.strip()}'")
            continue
        shapes.setdefault(section, []).append((number, layer, [Decimal(word) for word in words[1:5]]))
    elif words[0] in ("POLYGON", "PATH", "VIA") and section:
        failures.append(f"line {number}: {words[0]} in {section} is not judged")

if units is None or size is None:
    sys.exit(f"{path}: FAIL, no DATABASE MICRONS or SIZE")

# the notch as the floorplan cuts it: from half the die (rounded down in DBU) to the die's north-east corner
width, height = int(size[0] * units), int(size[1] * units)
notch = (Decimal(width // 2) / units, Decimal(height // 2) / units, size[0], size[1])

for section, found in shapes.items():
    for number, layer, (x1, y1, x2, y2) in found:
        if x1 < notch[2] and x2 > notch[0] and y1 < notch[3] and y2 > notch[1]:
            failures.append(f"line {number}: {section} on {layer} ({x1} {y1} {x2} {y2}) enters the notch")

obstructions = shapes.get("OBS", [])
if not obstructions:
    failures.append("no obstruction")
if not pins:
    failures.append("no pin")

layers = sorted({layer for _, layer, _ in obstructions})
print(f"{path}: notch {notch[0]} {notch[1]} to {notch[2]} {notch[3]}, {pins} pins, "
      f"{len(obstructions)} obstruction shapes on {len(layers)} layers ({' '.join(layers)})")
for failure in failures[:20]:
    print("  " + failure)
if len(failures) > 20:
    print(f"  ... {len(failures) - 20} more")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
