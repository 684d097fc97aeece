"""Picture of the ECO on the final layout: every cell as a dim pixel, memories in grey, and what the patch changed
drawn large: new cells in yellow, the registers whose next state changed (the new one among them) in cyan, and
released cells that the patch's repair resized in magenta.

Usage: eco_picture.py FINAL.odb PATCH.json OUT.png
"""
import json
import struct
import sys
import zlib

import odb

SCALE = 2  # pixels per um
MARK = 3  # half the side of a changed cell's square, in pixels
BACKGROUND = (20, 20, 28)
NOTCH = (60, 40, 70)
CELL = (75, 75, 85)
MEMORY = (150, 150, 150)
ADDED = (255, 220, 0)
REGISTER = (0, 230, 255)
RESIZED = (255, 60, 220)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def plain(name):
    return name.replace("\\", "").split("$")[0]


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
with open(sys.argv[2]) as handle:
    patch = json.load(handle)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1
pixels = [[BACKGROUND] * width for _ in range(height)]
for y in range(height // 2, height):
    for x in range(width // 2, width):
        pixels[y][x] = NOTCH

added = {name for name, _ in patch["cells_added"]}
registers = set(patch["changed_registers"])
resized = {name for name, _, _ in patch.get("cells_changed", [])}
marks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW") or master.isFiller():
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) / unit * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / unit * SCALE))
    y0 = int((box.yMin() - die.yMin()) / unit * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / unit * SCALE))
    rgb = MEMORY if master.isBlock() else CELL
    for y in range(y0, min(y1, height)):
        for x in range(x0, min(x1, width)):
            pixels[y][x] = rgb
    name = inst.getName()
    if plain(name) in registers:
        marks.append(((x0 + x1) // 2, (y0 + y1) // 2, REGISTER))
    elif name in added:
        marks.append(((x0 + x1) // 2, (y0 + y1) // 2, ADDED))
    elif name in resized:
        marks.append(((x0 + x1) // 2, (y0 + y1) // 2, RESIZED))
found = {colour: sum(1 for mark in marks if mark[2] == colour) for colour in (ADDED, REGISTER, RESIZED)}
# a new register is drawn as a register
added_gates = [name for name in added if plain(name) not in registers]
if found[ADDED] != len(added_gates) or found[REGISTER] != len(registers) or found[RESIZED] != len(resized):
    sys.exit(f"eco picture: {found[ADDED]} of {len(added_gates)} new gates, {found[REGISTER]} of {len(registers)} "
             f"registers and {found[RESIZED]} of {len(resized)} resized cells found in {sys.argv[1]}")
for cx, cy, rgb in marks:
    for y in range(max(0, cy - MARK), min(height, cy + MARK + 1)):
        for x in range(max(0, cx - MARK), min(width, cx + MARK + 1)):
            pixels[y][x] = rgb
# north up
write_png(sys.argv[3], width, height, pixels[::-1])
print(f"eco picture: {len(added_gates)} new gates, {len(registers)} registers, {len(resized)} resized cells marked")
