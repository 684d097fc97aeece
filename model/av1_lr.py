"""AV1 upscaling and loop restoration on whole planes.

Follows the AV1 Bitstream & Decoding Process Specification, sections 7.16
(Upscaling process), 7.17 (Loop restoration process) and 7.11.3.2 (Rounding
variables derivation process), and the syntax sections Superres params syntax
and Read loop restoration syntax. Names follow the specification.
"""

from dataclasses import dataclass, field

# constants, section 3 (Symbols and abbreviated terms)
MI_SIZE = 4
FILTER_BITS = 7
SUPERRES_NUM = 8
SUPERRES_FILTER_TAPS = 8
SUPERRES_FILTER_OFFSET = 3
SUPERRES_SCALE_BITS = 14
SUPERRES_SCALE_MASK = (1 << 14) - 1
SUPERRES_EXTRA_BITS = 8
SGRPROJ_PRJ_BITS = 7
SGRPROJ_RST_BITS = 4
SGRPROJ_MTABLE_BITS = 20
SGRPROJ_RECIP_BITS = 12
SGRPROJ_SGR_BITS = 8

# section 7.16
UPSCALE_FILTER = [
    [0, 0, 0, 128, 0, 0, 0, 0], [0, 0, -1, 128, 2, -1, 0, 0],
    [0, 1, -3, 127, 4, -2, 1, 0], [0, 1, -4, 127, 6, -3, 1, 0],
    [0, 2, -6, 126, 8, -3, 1, 0], [0, 2, -7, 125, 11, -4, 1, 0],
    [-1, 2, -8, 125, 13, -5, 2, 0], [-1, 3, -9, 124, 15, -6, 2, 0],
    [-1, 3, -10, 123, 18, -6, 2, -1], [-1, 3, -11, 122, 20, -7, 3, -1],
    [-1, 4, -12, 121, 22, -8, 3, -1], [-1, 4, -13, 120, 25, -9, 3, -1],
    [-1, 4, -14, 118, 28, -9, 3, -1], [-1, 4, -15, 117, 30, -10, 4, -1],
    [-1, 5, -16, 116, 32, -11, 4, -1], [-1, 5, -16, 114, 35, -12, 4, -1],
    [-1, 5, -17, 112, 38, -12, 4, -1], [-1, 5, -18, 111, 40, -13, 5, -1],
    [-1, 5, -18, 109, 43, -14, 5, -1], [-1, 6, -19, 107, 45, -14, 5, -1],
    [-1, 6, -19, 105, 48, -15, 5, -1], [-1, 6, -19, 103, 51, -16, 5, -1],
    [-1, 6, -20, 101, 53, -16, 6, -1], [-1, 6, -20, 99, 56, -17, 6, -1],
    [-1, 6, -20, 97, 58, -17, 6, -1], [-1, 6, -20, 95, 61, -18, 6, -1],
    [-2, 7, -20, 93, 64, -18, 6, -2], [-2, 7, -20, 91, 66, -19, 6, -1],
    [-2, 7, -20, 88, 69, -19, 6, -1], [-2, 7, -20, 86, 71, -19, 6, -1],
    [-2, 7, -20, 84, 74, -20, 7, -2], [-2, 7, -20, 81, 76, -20, 7, -1],
    [-2, 7, -20, 79, 79, -20, 7, -2], [-1, 7, -20, 76, 81, -20, 7, -2],
    [-2, 7, -20, 74, 84, -20, 7, -2], [-1, 6, -19, 71, 86, -20, 7, -2],
    [-1, 6, -19, 69, 88, -20, 7, -2], [-1, 6, -19, 66, 91, -20, 7, -2],
    [-2, 6, -18, 64, 93, -20, 7, -2], [-1, 6, -18, 61, 95, -20, 6, -1],
    [-1, 6, -17, 58, 97, -20, 6, -1], [-1, 6, -17, 56, 99, -20, 6, -1],
    [-1, 6, -16, 53, 101, -20, 6, -1], [-1, 5, -16, 51, 103, -19, 6, -1],
    [-1, 5, -15, 48, 105, -19, 6, -1], [-1, 5, -14, 45, 107, -19, 6, -1],
    [-1, 5, -14, 43, 109, -18, 5, -1], [-1, 5, -13, 40, 111, -18, 5, -1],
    [-1, 4, -12, 38, 112, -17, 5, -1], [-1, 4, -12, 35, 114, -16, 5, -1],
    [-1, 4, -11, 32, 116, -16, 5, -1], [-1, 4, -10, 30, 117, -15, 4, -1],
    [-1, 3, -9, 28, 118, -14, 4, -1], [-1, 3, -9, 25, 120, -13, 4, -1],
    [-1, 3, -8, 22, 121, -12, 4, -1], [-1, 3, -7, 20, 122, -11, 3, -1],
    [-1, 2, -6, 18, 123, -10, 3, -1], [0, 2, -6, 15, 124, -9, 3, -1],
    [0, 2, -5, 13, 125, -8, 2, -1], [0, 1, -4, 11, 125, -7, 2, 0],
    [0, 1, -3, 8, 126, -6, 2, 0], [0, 1, -3, 6, 127, -4, 1, 0],
    [0, 1, -2, 4, 127, -3, 1, 0], [0, 0, -1, 2, 128, -1, 0, 0],
]

# section 7.17.3, {r0, e0, r1, e1} per set
SGR_PARAMS = [
    [2, 12, 1, 4], [2, 15, 1, 6], [2, 18, 1, 8], [2, 21, 1, 9],
    [2, 24, 1, 10], [2, 29, 1, 11], [2, 36, 1, 12], [2, 45, 1, 13],
    [2, 56, 1, 14], [2, 68, 1, 15], [0, 0, 1, 5], [0, 0, 1, 8],
    [0, 0, 1, 11], [0, 0, 1, 14], [2, 30, 0, 0], [2, 75, 0, 0],
]

# Read loop restoration unit syntax
WIENER_TAPS_MIN = [-5, -23, -17]
WIENER_TAPS_MAX = [10, 8, 46]
SGRPROJ_XQD_MIN = [-96, -32]
SGRPROJ_XQD_MAX = [31, 95]


def c_div(a, b):
    # the specification's "/" truncates toward zero
    q = abs(a) // abs(b)
    return q if (a >= 0) == (b > 0) else -q


def round2(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def clip3(low, high, x):
    return low if x < low else high if x > high else x


def clip1(x, bitdepth):
    return clip3(0, (1 << bitdepth) - 1, x)


def count_units_in_frame(unit_size, frame_size):
    return max((frame_size + (unit_size >> 1)) // unit_size, 1)


def superres_frame_width(upscaled_width, superres_denom):
    # Superres params syntax: FrameWidth from UpscaledWidth
    return (upscaled_width * SUPERRES_NUM + superres_denom // 2) // superres_denom


def mi_cols(frame_width):
    # Compute image size function
    return 2 * ((frame_width + 7) >> 3)


def superres_step(downscaled_plane_w, upscaled_plane_w):
    """stepX and initialSubpelX of section 7.16 for one plane."""
    step = c_div((downscaled_plane_w << SUPERRES_SCALE_BITS) + upscaled_plane_w // 2,
                 upscaled_plane_w)
    err = upscaled_plane_w * step - (downscaled_plane_w << SUPERRES_SCALE_BITS)
    initial = (c_div(-((upscaled_plane_w - downscaled_plane_w) << (SUPERRES_SCALE_BITS - 1))
                     + upscaled_plane_w // 2, upscaled_plane_w)
               + (1 << (SUPERRES_EXTRA_BITS - 1)) - c_div(err, 2))
    return step, initial & SUPERRES_SCALE_MASK


def upscale_position(x, step, init_pos):
    src_x = -(1 << SUPERRES_SCALE_BITS) + init_pos + x * step
    src_x_px = src_x >> SUPERRES_SCALE_BITS
    src_x_subpel = (src_x & SUPERRES_SCALE_MASK) >> SUPERRES_EXTRA_BITS
    return src_x_px, src_x_subpel


def upscale_plane(rows, src_width, dst_width, step, init_pos, bitdepth):
    """Section 7.16 for one plane; src_width is maxX + 1."""
    max_x = src_width - 1
    taps = []
    for x in range(dst_width):
        src_x_px, subpel = upscale_position(x, step, init_pos)
        columns = [clip3(0, max_x, src_x_px + k - SUPERRES_FILTER_OFFSET)
                   for k in range(SUPERRES_FILTER_TAPS)]
        taps.append((columns, UPSCALE_FILTER[subpel]))

    output = []
    for row in rows:
        out_row = []
        for columns, coeffs in taps:
            total = 0
            for k in range(SUPERRES_FILTER_TAPS):
                total += row[columns[k]] * coeffs[k]
            out_row.append(clip1(round2(total, FILTER_BITS), bitdepth))
        output.append(out_row)
    return output


@dataclass
class Unit:
    kind: str = "none"
    wv: list = field(default_factory=lambda: [0, 0, 0])
    wh: list = field(default_factory=lambda: [0, 0, 0])
    set: int = 0
    xqd: list = field(default_factory=lambda: [0, 0])


def rounding_variables(bitdepth, is_compound=0):
    inter_round0 = 3
    inter_round1 = 7 if is_compound else 11
    if bitdepth == 12:
        inter_round0 += 2
        if not is_compound:
            inter_round1 -= 2
    return inter_round0, inter_round1


def wiener_coefficient(coeff):
    filt = [0] * 7
    filt[3] = 128
    for i in range(3):
        c = coeff[i]
        filt[i] = c
        filt[6 - i] = c
        filt[3] -= 2 * c
    return filt


def sgr_scale(set_index, pass_index):
    """n, s and oneOverN of the box filter process for one pass of a set."""
    r = SGR_PARAMS[set_index][pass_index * 2]
    eps = SGR_PARAMS[set_index][pass_index * 2 + 1]
    if r == 0:
        return 0, 0, 0
    n = (2 * r + 1) * (2 * r + 1)
    n2e = n * n * eps
    s = ((1 << SGRPROJ_MTABLE_BITS) + n2e // 2) // n2e
    one_over_n = ((1 << SGRPROJ_RECIP_BITS) + n // 2) // n
    return n, s, one_over_n


def source_row_index(y, stripe_start_y, stripe_end_y, plane_end_y):
    """Row choice of section 7.17.6.

    Returns (True, row) for a row of UpscaledCdefFrame and (False, row) for
    one of UpscaledCurrFrame.
    """
    y = min(plane_end_y, y)
    y = max(0, y)
    if y < stripe_start_y:
        return False, max(stripe_start_y - 2, y)
    if y > stripe_end_y:
        return False, min(stripe_end_y + 2, y)
    return True, y


class _Restorer:
    """State of section 7.17 for one plane: the two input frames and the stripe."""

    def __init__(self, cdef_up, deblock_up, plane_end_x, plane_end_y, bitdepth):
        self.cdef = cdef_up
        self.deblock = deblock_up
        self.plane_end_x = plane_end_x
        self.plane_end_y = plane_end_y
        self.bitdepth = bitdepth
        self.stripe_start_y = 0
        self.stripe_end_y = 0
        self.row_cache = {}

    def set_stripe(self, start, end):
        if (start, end) != (self.stripe_start_y, self.stripe_end_y):
            self.row_cache = {}
        self.stripe_start_y = start
        self.stripe_end_y = end

    def source_row(self, y):
        row = self.row_cache.get(y)
        if row is None:
            from_cdef, yy = source_row_index(y, self.stripe_start_y, self.stripe_end_y,
                                             self.plane_end_y)
            row = self.cdef[yy] if from_cdef else self.deblock[yy]
            self.row_cache[y] = row
        return row

    def get_source_sample(self, x, y):
        x = min(self.plane_end_x, x)
        x = max(0, x)
        return self.source_row(y)[x]

    # section 7.17.4
    def wiener(self, unit, x, y, w, h, lr_frame):
        inter_round0, inter_round1 = rounding_variables(self.bitdepth)
        vfilter = wiener_coefficient(unit.wv)
        hfilter = wiener_coefficient(unit.wh)
        offset = 1 << (self.bitdepth + FILTER_BITS - inter_round0 - 1)
        limit = (1 << (self.bitdepth + 1 + FILTER_BITS - inter_round0)) - 1

        intermediate = []
        for r in range(h + 7):
            line = []
            for c in range(w):
                s = 0
                for t in range(7):
                    s += hfilter[t] * self.get_source_sample(x + c + t - 3, y + r - 3)
                v = round2(s, inter_round0)
                line.append(clip3(-offset, limit - offset, v))
            intermediate.append(line)

        for r in range(h):
            for c in range(w):
                s = 0
                for t in range(7):
                    s += vfilter[t] * intermediate[r + t][c]
                v = round2(s, inter_round1)
                lr_frame[y + r][x + c] = clip1(v, self.bitdepth)

    # section 7.17.3
    def box_filter(self, x, y, w, h, set_index, pass_index):
        r = SGR_PARAMS[set_index][pass_index * 2]
        if r == 0:
            return None
        n, s, one_over_n = sgr_scale(set_index, pass_index)
        bitdepth = self.bitdepth

        # A and B carry one extra sample around the block
        big_a = [[0] * (w + 2) for _ in range(h + 2)]
        big_b = [[0] * (w + 2) for _ in range(h + 2)]
        for i in range(-1, h + 1):
            for j in range(-1, w + 1):
                a = 0
                b = 0
                for dy in range(-r, r + 1):
                    for dx in range(-r, r + 1):
                        c = self.get_source_sample(x + j + dx, y + i + dy)
                        a += c * c
                        b += c
                a = round2(a, 2 * (bitdepth - 8))
                d = round2(b, bitdepth - 8)
                p = max(0, a * n - d * d)
                z = round2(p * s, SGRPROJ_MTABLE_BITS)
                if z >= 255:
                    a2 = 256
                elif z == 0:
                    a2 = 1
                else:
                    a2 = ((z << SGRPROJ_SGR_BITS) + (z // 2)) // (z + 1)
                b2 = ((1 << SGRPROJ_SGR_BITS) - a2) * b * one_over_n
                big_a[i + 1][j + 1] = a2
                big_b[i + 1][j + 1] = round2(b2, SGRPROJ_RECIP_BITS)

        filtered = []
        for i in range(h):
            shift = 5
            if pass_index == 0 and (i & 1):
                shift = 4
            line = []
            for j in range(w):
                a = 0
                b = 0
                for dy in range(-1, 2):
                    for dx in range(-1, 2):
                        if pass_index == 0:
                            if (i + dy) & 1:
                                weight = 6 if dx == 0 else 5
                            else:
                                weight = 0
                        else:
                            weight = 4 if (dx == 0 or dy == 0) else 3
                        a += weight * big_a[i + dy + 1][j + dx + 1]
                        b += weight * big_b[i + dy + 1][j + dx + 1]
                v = a * self.cdef[y + i][x + j] + b
                line.append(round2(v, SGRPROJ_SGR_BITS + shift - SGRPROJ_RST_BITS))
            filtered.append(line)
        return filtered

    # section 7.17.2
    def self_guided(self, unit, x, y, w, h, lr_frame):
        flt0 = self.box_filter(x, y, w, h, unit.set, 0)
        flt1 = self.box_filter(x, y, w, h, unit.set, 1)
        w0 = unit.xqd[0]
        w1 = unit.xqd[1]
        w2 = (1 << SGRPROJ_PRJ_BITS) - w0 - w1
        r0 = SGR_PARAMS[unit.set][0]
        r1 = SGR_PARAMS[unit.set][2]
        for i in range(h):
            for j in range(w):
                u = self.cdef[y + i][x + j] << SGRPROJ_RST_BITS
                v = w1 * u
                if r0:
                    v += w0 * flt0[i][j]
                else:
                    v += w0 * u
                if r1:
                    v += w2 * flt1[i][j]
                else:
                    v += w2 * u
                s = round2(v, SGRPROJ_RST_BITS + SGRPROJ_PRJ_BITS)
                lr_frame[y + i][x + j] = clip1(s, self.bitdepth)


def stripe_bounds(y, stripe_height, stripe_offset):
    """StripeStartY and StripeEndY of the stripe holding plane row y (section 7.17.1)."""
    stripe_num = (y + stripe_offset) // stripe_height
    start = stripe_num * stripe_height - stripe_offset
    return stripe_num, start, start + stripe_height - 1


def restore_plane(cdef_up, deblock_up, plane_h, dst_width, stripe_height, stripe_offset,
                  unit_size_log2, units, bitdepth):
    """Section 7.17 for one plane; units maps (unitRow, unitCol) to Unit.

    Blocks are MI_SIZE >> subY square (4x4 luma, 2x2 chroma in 4:2:0), as
    the loop restore block process sees them. A unit missing from units is
    RESTORE_NONE.
    """
    plane_end_x = dst_width - 1
    plane_end_y = plane_h - 1
    unit_size = 1 << unit_size_log2
    unit_rows = count_units_in_frame(unit_size, plane_h)
    unit_cols = count_units_in_frame(unit_size, dst_width)
    block = MI_SIZE * stripe_height // 64

    lr_frame = [list(cdef_up[y][:dst_width]) for y in range(plane_h)]
    restorer = _Restorer(cdef_up, deblock_up, plane_end_x, plane_end_y, bitdepth)

    for y in range(0, plane_h, block):
        _, start, end = stripe_bounds(y, stripe_height, stripe_offset)
        restorer.set_stripe(start, end)
        unit_row = min(unit_rows - 1, (y + stripe_offset) // unit_size)
        h = min(block, plane_end_y - y + 1)
        for x in range(0, dst_width, block):
            unit_col = min(unit_cols - 1, x // unit_size)
            w = min(block, plane_end_x - x + 1)
            unit = units.get((unit_row, unit_col))
            if unit is None or unit.kind == "none":
                continue
            if unit.kind == "wiener":
                restorer.wiener(unit, x, y, w, h, lr_frame)
            elif unit.kind == "sgr":
                restorer.self_guided(unit, x, y, w, h, lr_frame)
            else:
                raise ValueError(f"unknown restoration type {unit.kind}")
    return lr_frame
