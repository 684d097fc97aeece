"""Cut the notch out of every obstruction of an abstract LEF, so that its OBS follow the L-shaped outline."""
import re
import sys
from decimal import Decimal

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()

units = next((int(found.group(1)) for line in lines if (found := re.match(r"\s*DATABASE MICRONS (\d+) ;", line))), None)
size = next((found.groups() for line in lines if (found := re.match(r"\s*SIZE (\S+) BY (\S+) ;", line))), None)
if units is None or size is None:
    sys.exit(f"{source}: no DATABASE MICRONS or SIZE line")


def to_dbu(text):
    return int(Decimal(text) * units)


def to_microns(value):
    text = format(Decimal(value) / units, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


# The notch is the north-east quarter, with its corner where the floorplan puts it (half the die, rounded down in DBU).
width, height = to_dbu(size[0]), to_dbu(size[1])
notch = (width // 2, height // 2, width, height)


def outside_notch(x1, y1, x2, y2):
    if x2 <= notch[0] or y2 <= notch[1] or x1 >= notch[2] or y1 >= notch[3]:
        return [(x1, y1, x2, y2)]
    pieces = []
    if y1 < notch[1]:
        pieces.append((x1, y1, x2, notch[1]))
    if y2 > notch[3]:
        pieces.append((x1, notch[3], x2, y2))
    low, high = max(y1, notch[1]), min(y2, notch[3])
    if x1 < notch[0]:
        pieces.append((x1, low, notch[0], high))
    if x2 > notch[2]:
        pieces.append((notch[2], low, x2, high))
    return pieces


# clip the rectangles inside OBS, copy every other line
output = []
in_obstruction = False
clipped = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:1] == ["END"]:
        in_obstruction = False
    elif in_obstruction and words[:1] == ["RECT"]:
        if len(words) != 6 or words[5] != ";":
            sys.exit(f"{source}: can't read obstruction line '{line.strip()}'")
        rectangle = tuple(to_dbu(word) for word in words[1:5])
        indent = line[: len(line) - len(line.lstrip())]
        pieces = outside_notch(*rectangle)
        if pieces != [rectangle]:
            clipped += 1
        for piece in pieces:
            output.append(indent + "RECT  " + " ".join(to_microns(value) for value in piece) + " ;")
        continue
    elif in_obstruction and words[:1] != ["LAYER"]:
        sys.exit(f"{source}: can't clip obstruction line '{line.strip()}'")
    output.append(line)

pins_before = sum(1 for line in lines if re.match(r"\s*PIN ", line))
pins_after = sum(1 for line in output if re.match(r"\s*PIN ", line))
if pins_before != pins_after or pins_before == 0:
    sys.exit(f"{source}: {pins_before} pins in, {pins_after} out")

open(target, "w").write("\n".join(output) + "\n")
print(f"{target}: {clipped} obstructions clipped to the L, notch {to_microns(notch[0])} {to_microns(notch[1])} "
      f"to {to_microns(notch[2])} {to_microns(notch[3])}, {pins_after} pins")
