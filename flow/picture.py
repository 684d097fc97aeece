# Placement picture: every cell as a pixel coloured by the unit it belongs to, memories in grey
import os
import struct
import sys
import zlib

import odb

SCALE = 2  # pixels per um

UNITS = [
    ("u_sgr_filter", (220, 60, 60)),
    ("u_wiener", (70, 120, 230)),
    ("g_lane", (60, 190, 90)),
    ("u_src_window", (60, 190, 90)),
    ("u_phase_stepper", (60, 190, 90)),
    ("u_in_port", (240, 200, 40)),
    ("u_ctx_store", (240, 200, 40)),
    ("u_rowbuf", (250, 150, 40)),
    ("u_out_port", (170, 90, 200)),
    ("u_slice_ctrl", (40, 200, 200)),
    ("u_unit_seq", (40, 200, 200)),
    ("u_ahb_regs", (255, 255, 255)),
    ("u_cfg_cdc", (255, 255, 255)),
]
OTHER = (120, 120, 120)
MEMORY = (170, 170, 170)
BACKGROUND = (20, 20, 28)
NOTCH = (60, 40, 70)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1
pixels = [[BACKGROUND] * width for _ in range(height)]

# the notch: the northeast quarter
for y in range(height // 2, height):
    for x in range(width // 2, width):
        pixels[y][x] = NOTCH

for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        rgb = MEMORY
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW") or master.isFiller():
        continue
    else:
        rgb = colour(inst.getName())
    x0 = int((box.xMin() - die.xMin()) / unit * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / unit * SCALE))
    y0 = int((box.yMin() - die.yMin()) / unit * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / unit * SCALE))
    for y in range(y0, min(y1, height)):
        row = pixels[y]
        for x in range(x0, min(x1, width)):
            row[x] = rgb

# north up
rows = [[channel for rgb in row for channel in rgb] for row in reversed(pixels)]
write_png(sys.argv[2], width, height, rows)
print(f"{sys.argv[2]}: {width} x {height} pixels")
