"""Port-level model of srlr_top: register writes, lrp_, cdef_ and expected dst_ streams."""

import random
from dataclasses import dataclass, field

from model import av1_lr

LANES = 2
SLICE_COLUMNS = 64
UPSCALE_LOOKAHEAD = 4
RESTORE_LAG = 3

PLANE_LUMA = 0
PLANE_CB = 1
PLANE_CR = 2

# registers
ADDR_COMMIT = 0x004
ADDR_FORMAT = 0x018
BANK_BASE = {PLANE_LUMA: 0x100, PLANE_CB: 0x180, PLANE_CR: 0x180}
REG_SRC_WIDTH = 0x00
REG_DST_WIDTH = 0x04
REG_PLANE_H = 0x08
REG_STEP = 0x0C
REG_INIT_POS = 0x10
REG_UNIT_SIZE = 0x14
REG_STRIPE = 0x18
REG_TILE_COUNT = 0x1C
REG_TILE_EDGE = 0x20

UNIT_TYPE = {"none": 0, "wiener": 1, "sgr": 2}

MARK_FULL_SLICE = 1
MARK_TAIL = 2
MARK_FRAME_LAST = 4


@dataclass
class Frame:
    upscaled_width: int
    frame_height: int
    superres_denom: int
    bitdepth: int
    chroma: bool
    unit_size_log2: tuple
    tile_starts: list
    units: dict
    seed: int


@dataclass
class PlaneGeometry:
    plane: int
    src_width: int
    dst_width: int
    plane_h: int
    step: int
    init_pos: int
    unit_size_log2: int
    stripe_height: int
    stripe_offset: int
    tile_edges: list


@dataclass
class Slice:
    index: int
    src_start: int
    src_end: int
    up_start: int
    up_end: int
    out_start: int
    out_end: int


@dataclass
class Stripe:
    index: int
    start_y: int
    end_y: int
    first_row: int
    last_row: int

    @property
    def rows(self):
        return self.last_row - self.first_row + 1


@dataclass
class PlaneModel:
    geometry: PlaneGeometry
    cdef: list
    deblock: list
    restored: list
    units: dict
    slices: list = field(default_factory=list)
    stripes: list = field(default_factory=list)


def plane_geometry(frame, plane):
    sub = 1 if plane != PLANE_LUMA else 0
    frame_width = av1_lr.superres_frame_width(frame.upscaled_width, frame.superres_denom)
    downscaled = av1_lr.round2(frame_width, sub)
    upscaled = av1_lr.round2(frame.upscaled_width, sub)

    # Without super-resolution section 7.16 returns the frame unchanged, so we
    # program the step and phase that make the upscaler an exact identity.
    if frame.superres_denom == av1_lr.SUPERRES_NUM:
        step, init_pos = 1 << 14, 1 << 14
    else:
        step, init_pos = av1_lr.superres_step(downscaled, upscaled)

    # tile-column edges where the reference decoder puts them (downscaled_x0 * denom / 8)
    edges = [((start >> sub) * frame.superres_denom) // av1_lr.SUPERRES_NUM
             for start in frame.tile_starts]

    return PlaneGeometry(
        plane=plane,
        src_width=(av1_lr.mi_cols(frame_width) * av1_lr.MI_SIZE) >> sub,
        dst_width=upscaled,
        plane_h=av1_lr.round2(frame.frame_height, sub),
        step=step,
        init_pos=init_pos,
        unit_size_log2=frame.unit_size_log2[1 if sub else 0],
        stripe_height=64 >> sub,
        stripe_offset=8 >> sub,
        tile_edges=edges,
    )


def slice_columns(geometry):
    """Slices of one stripe: source, upscaled and restored column ranges (end exclusive)."""
    slices = []
    up_start = 0
    src_start = 0
    index = 0
    while src_start < geometry.src_width:
        src_end = min(src_start + SLICE_COLUMNS, geometry.src_width)
        up_end = up_start
        while up_end < geometry.dst_width:
            src_x_px, _ = av1_lr.upscale_position(up_end, geometry.step, geometry.init_pos)
            if src_x_px + UPSCALE_LOOKAHEAD > src_end - 1:
                break
            up_end += 1
        out_start = max(0, up_start - RESTORE_LAG)
        out_end = up_end - RESTORE_LAG
        slices.append(Slice(index, src_start, src_end, up_start, up_end, out_start, out_end))
        if up_end == geometry.dst_width and src_end < geometry.src_width:
            raise ValueError("slice reaches the right edge before the last slice")
        up_start = up_end
        src_start = src_end
        index += 1
    return slices


def tail_columns(geometry, slices):
    return slices[-1].up_end - RESTORE_LAG, geometry.dst_width


def stripe_list(geometry):
    stripes = []
    s = 0
    while True:
        start = s * geometry.stripe_height - geometry.stripe_offset
        if start > geometry.plane_h - 1:
            break
        end = start + geometry.stripe_height - 1
        stripes.append(Stripe(s, start, end, max(start, 0), min(end, geometry.plane_h - 1)))
        s += 1
    return stripes


def unit_of_column(geometry, x):
    unit_cols = av1_lr.count_units_in_frame(1 << geometry.unit_size_log2, geometry.dst_width)
    return min(x >> geometry.unit_size_log2, unit_cols - 1)


def unit_row_of_stripe(geometry, stripe):
    unit_size = 1 << geometry.unit_size_log2
    unit_rows = av1_lr.count_units_in_frame(unit_size, geometry.plane_h)
    return min(unit_rows - 1, (stripe.first_row + geometry.stripe_offset) // unit_size)


def unit_grid(geometry):
    unit_size = 1 << geometry.unit_size_log2
    return (av1_lr.count_units_in_frame(unit_size, geometry.plane_h),
            av1_lr.count_units_in_frame(unit_size, geometry.dst_width))


def make_source(rng, width, height, bitdepth):
    """Smooth pixels with edges, texture and saturated patches; the deblocked copy differs."""
    top = (1 << bitdepth) - 1
    scale = 1 << (bitdepth - 8)
    base = rng.randrange(64, 192) * scale
    slope_x = rng.randrange(-24, 25)
    slope_y = rng.randrange(-24, 25)
    period_x = rng.randrange(5, 17)
    period_y = rng.randrange(7, 23)
    texture = rng.randrange(4, 24) * scale
    noise = rng.randrange(1, 6) * scale

    patches = []
    for _ in range(max(3, width * height // 2500)):
        x0 = rng.randrange(width)
        y0 = rng.randrange(height)
        patches.append((x0, y0, x0 + rng.randrange(3, 40), y0 + rng.randrange(3, 30),
                        rng.choice([-1, 1]) * rng.randrange(16, 160) * scale))

    # one-pixel lines at full scale, so that the Wiener intermediate clip is reached
    lines = {}
    for _ in range(max(2, width // 24)):
        lines[rng.randrange(width)] = rng.choice([0, top])

    cdef = []
    for y in range(height):
        row = []
        for x in range(width):
            v = base + (slope_x * x + slope_y * y) * scale // 8
            phase = (x % period_x) * 2 * texture // period_x + (y % period_y) * texture // period_y
            v += phase - texture
            for x0, y0, x1, y1, lift in patches:
                if x0 <= x < x1 and y0 <= y < y1:
                    v += lift
            v += rng.randint(-noise, noise)
            if x in lines and (y // 8) % 3 != 2:
                v = lines[x]
            row.append(av1_lr.clip3(0, top, v))
        cdef.append(row)

    deblock = []
    for y in range(height):
        deblock.append([av1_lr.clip3(0, top, v + rng.randint(-3 * scale, 3 * scale))
                        for v in cdef[y]])
    return cdef, deblock


def build_plane(frame, plane, rng):
    geometry = plane_geometry(frame, plane)
    cdef, deblock = make_source(rng, geometry.src_width, geometry.plane_h, frame.bitdepth)

    cdef_up = av1_lr.upscale_plane(cdef, geometry.src_width, geometry.dst_width,
                                   geometry.step, geometry.init_pos, frame.bitdepth)
    deblock_up = av1_lr.upscale_plane(deblock, geometry.src_width, geometry.dst_width,
                                      geometry.step, geometry.init_pos, frame.bitdepth)
    units = frame.units.get(plane, {})
    restored = av1_lr.restore_plane(cdef_up, deblock_up, geometry.plane_h, geometry.dst_width,
                                    geometry.stripe_height, geometry.stripe_offset,
                                    geometry.unit_size_log2, units, frame.bitdepth)

    model = PlaneModel(geometry, cdef, deblock, restored, units)
    model.slices = slice_columns(geometry)
    model.stripes = stripe_list(geometry)
    return model


def build_frame(frame):
    rng = random.Random(frame.seed)
    planes = [PLANE_LUMA, PLANE_CB, PLANE_CR] if frame.chroma else [PLANE_LUMA]
    return [build_plane(frame, plane, rng) for plane in planes]


def register_writes(frame, planes):
    writes = [(ADDR_FORMAT, 1 if frame.bitdepth == 10 else 0)]
    banks = {}
    for model in planes:
        banks.setdefault(BANK_BASE[model.geometry.plane], model.geometry)
    for base, g in banks.items():
        writes += [
            (base + REG_SRC_WIDTH, g.src_width),
            (base + REG_DST_WIDTH, g.dst_width),
            (base + REG_PLANE_H, g.plane_h),
            (base + REG_STEP, g.step),
            (base + REG_INIT_POS, g.init_pos),
            (base + REG_UNIT_SIZE, g.unit_size_log2),
            (base + REG_STRIPE, g.stripe_height | (g.stripe_offset << 8)),
            (base + REG_TILE_COUNT, len(g.tile_edges)),
        ]
        writes += [(base + REG_TILE_EDGE + 4 * i, edge) for i, edge in enumerate(g.tile_edges)]
    writes.append((ADDR_COMMIT, 1))
    return writes


def signed_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def header_word(plane, stripe, slice_index, slice_count, frame_first):
    word = 1 << 63
    word |= plane << 61
    word |= int(frame_first) << 60
    word |= int(slice_index == 0) << 59
    word |= int(slice_index == slice_count - 1) << 58
    word |= stripe.index << 48
    word |= slice_index * SLICE_COLUMNS
    return word


def unit_word(unit):
    word = UNIT_TYPE[unit.kind] << 61

    # the self-guided fields share the low bits with the Wiener taps
    if unit.kind == "sgr":
        word |= unit.set
        word |= signed_field(unit.xqd[0], 8) << 4
        word |= signed_field(unit.xqd[1], 8) << 12
        return word

    for i in range(3):
        word |= signed_field(unit.wv[i], 7) << (7 * i)
        word |= signed_field(unit.wh[i], 7) << (21 + 7 * i)
    return word


def slice_units(model, stripe, slice_, last):
    g = model.geometry
    end = g.dst_width if last else slice_.out_end
    row = unit_row_of_stripe(g, stripe)
    first = unit_of_column(g, slice_.out_start)
    final = unit_of_column(g, end - 1)
    return [model.units.get((row, col), av1_lr.Unit()) for col in range(first, final + 1)]


def cdef_rows(model, stripe, slice_):
    """Source rows of one slice in stream order: two above, two below, then the stripe."""
    g = model.geometry
    rows = []
    for y in (stripe.start_y - 2, stripe.start_y - 1, stripe.end_y + 1, stripe.end_y + 2):
        from_cdef, yy = av1_lr.source_row_index(y, stripe.start_y, stripe.end_y, g.plane_h - 1)
        rows.append((model.cdef if from_cdef else model.deblock)[yy])
    rows += [model.cdef[y] for y in range(stripe.first_row, stripe.last_row + 1)]
    return [row[slice_.src_start:slice_.src_end] for row in rows]


def pixel_beats(pixels):
    beats = []
    for i in range(0, len(pixels), LANES):
        pair = pixels[i:i + LANES]
        keep = (1 << len(pair)) - 1
        data = pair[0] | ((pair[1] if len(pair) > 1 else 0) << 10)
        beats.append((keep, data))
    return beats


def frame_stripe_order(planes):
    order = []
    for s in range(max(len(model.stripes) for model in planes)):
        for model in planes:
            if s < len(model.stripes):
                order.append((model, model.stripes[s]))
    return order


@dataclass
class Streams:
    regs: list = field(default_factory=list)
    lrp: list = field(default_factory=list)
    cdef: list = field(default_factory=list)
    dst: list = field(default_factory=list)
    marks: list = field(default_factory=list)


def add_output_rows(streams, restored, rows, first, end):
    if end <= first:
        raise ValueError("slice without restored columns")
    for y in rows:
        beats = pixel_beats(restored[y][first:end])
        for i, (keep, data) in enumerate(beats):
            last = i == len(beats) - 1
            streams.dst.append([0, int(last), keep, data])
    streams.dst[-1][0] = 1


def frame_streams(frame, frame_index, streams=None):
    """Appends one frame's register writes and streams; returns them and the plane models."""
    if streams is None:
        streams = Streams()
    planes = build_frame(frame)
    streams.regs += [(frame_index, addr, data) for addr, data in register_writes(frame, planes)]

    frame_first = True
    for model, stripe in frame_stripe_order(planes):
        g = model.geometry
        slices = model.slices
        rows = range(stripe.first_row, stripe.last_row + 1)
        for slice_ in slices:
            last = slice_.index == len(slices) - 1
            streams.lrp.append(header_word(g.plane, stripe, slice_.index, len(slices), frame_first))
            streams.lrp += [unit_word(unit) for unit in slice_units(model, stripe, slice_, last)]
            frame_first = False

            source = cdef_rows(model, stripe, slice_)
            for r, row in enumerate(source):
                beats = pixel_beats(row)
                for i, (_, data) in enumerate(beats):
                    row_end = i == len(beats) - 1
                    streams.cdef.append((int(row_end and r == len(source) - 1), int(row_end), data))

            add_output_rows(streams, model.restored, rows, slice_.out_start, slice_.out_end)
            full = slice_.index > 0 and slice_.src_end - slice_.src_start == SLICE_COLUMNS
            streams.marks.append((frame_index << 8) | (MARK_FULL_SLICE if full else 0))

        tail_start, tail_end = tail_columns(g, slices)
        add_output_rows(streams, model.restored, rows, tail_start, tail_end)
        streams.marks.append((frame_index << 8) | MARK_TAIL)

    streams.marks[-1] |= MARK_FRAME_LAST
    return streams, planes
