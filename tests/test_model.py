"""Unit tests of the reference model (python3 -m pytest tests/test_model.py)."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import av1_lr  # noqa: E402
from model import gen_cases  # noqa: E402
from model import srlr_model as srlr  # noqa: E402


def random_plane(seed, width, height, bitdepth):
    rng = random.Random(seed)
    top = (1 << bitdepth) - 1
    return [[rng.randint(0, top) for _ in range(width)] for _ in range(height)]


def flat_plane(value, width, height):
    return [[value] * width for _ in range(height)]


# tables

def test_upscale_filter_rows_sum_to_128():
    assert len(av1_lr.UPSCALE_FILTER) == 64
    for row in av1_lr.UPSCALE_FILTER:
        assert len(row) == 8
        assert sum(row) == 128


def test_upscale_filter_phase_zero_is_a_single_tap():
    assert av1_lr.UPSCALE_FILTER[0] == [0, 0, 0, 128, 0, 0, 0, 0]


def test_sgr_params_radii():
    assert len(av1_lr.SGR_PARAMS) == 16
    assert av1_lr.SGR_PARAMS[0] == [2, 12, 1, 4]
    assert av1_lr.SGR_PARAMS[9] == [2, 68, 1, 15]
    for index, (r0, e0, r1, e1) in enumerate(av1_lr.SGR_PARAMS):
        assert r0 == (0 if 10 <= index <= 13 else 2)
        assert r1 == (0 if index >= 14 else 1)
        assert (e0 == 0) == (r0 == 0)
        assert (e1 == 0) == (r1 == 0)


def test_sgr_scale_of_every_set():
    # s values as the reference decoder tabulates them, a check on the typed eps values
    radius2 = [140, 112, 93, 80, 70, 58, 47, 37, 30, 25, 0, 0, 0, 0, 56, 22]
    radius1 = [3236, 2158, 1618, 1438, 1295, 1177, 1079, 996, 925, 863, 2589, 1618, 1177, 925, 0, 0]
    assert [av1_lr.sgr_scale(index, 0)[1] for index in range(16)] == radius2
    assert [av1_lr.sgr_scale(index, 1)[1] for index in range(16)] == radius1


def test_sgr_derived_scale_and_reciprocal():
    assert av1_lr.sgr_scale(0, 0) == (25, 140, 164)
    assert av1_lr.sgr_scale(9, 0)[1] == 25
    assert av1_lr.sgr_scale(0, 1) == (9, 3236, 455)
    assert av1_lr.sgr_scale(10, 0) == (0, 0, 0)
    assert av1_lr.sgr_scale(14, 1) == (0, 0, 0)


def test_wiener_coefficient_has_unit_dc_gain():
    rng = random.Random(1)
    for _ in range(50):
        taps = [rng.randint(av1_lr.WIENER_TAPS_MIN[i], av1_lr.WIENER_TAPS_MAX[i]) for i in range(3)]
        filt = av1_lr.wiener_coefficient(taps)
        assert sum(filt) == 128
        assert filt == filt[::-1]


def test_rounding_variables():
    assert av1_lr.rounding_variables(8) == (3, 11)
    assert av1_lr.rounding_variables(10) == (3, 11)
    assert av1_lr.rounding_variables(12) == (5, 9)


def test_count_units_in_frame_rounds_to_nearest():
    assert av1_lr.count_units_in_frame(64, 120) == 2
    assert av1_lr.count_units_in_frame(64, 95) == 1
    assert av1_lr.count_units_in_frame(64, 96) == 2
    assert av1_lr.count_units_in_frame(256, 56) == 1


# upscaling

def test_superres_step_examples():
    assert av1_lr.superres_step(1920, 3840) == (8192, 12417)
    assert av1_lr.superres_frame_width(3840, 9) == 3413
    assert av1_lr.superres_step(3413, 3840) == (14562, 15858)
    assert av1_lr.superres_step(1707, 1920) == (14566, 15988)


def test_upscale_identity_without_superres():
    for bitdepth in (8, 10):
        rows = random_plane(2, 64, 4, bitdepth)
        assert av1_lr.upscale_plane(rows, 64, 64, 16384, 16384, bitdepth) == rows


def test_upscale_clamps_at_both_edges():
    # Padding the row by hand and moving the start by the padding must give the same output.
    row = random_plane(9, 40, 1, 10)[0]
    padded = [row[0]] * 8 + row + [row[-1]] * 8
    step, init_pos = av1_lr.superres_step(40, 80)
    out = av1_lr.upscale_plane([row], 40, 80, step, init_pos, 10)
    reference = av1_lr.upscale_plane([padded], 56, 80, step, init_pos + 8 * 16384, 10)
    assert out == reference


def test_upscale_passes_flat_row_unchanged():
    out = av1_lr.upscale_plane([[300] * 24], 24, 48, 8192, 12417, 10)
    assert out == [[300] * 48]


# loop restoration

def restore_single_unit(plane, unit, bitdepth, width=48, height=40):
    return av1_lr.restore_plane(plane, plane, height, width, 64, 8, 6, {(0, 0): unit}, bitdepth)


def test_wiener_with_zero_taps_returns_input():
    plane = random_plane(3, 48, 40, 10)
    unit = av1_lr.Unit("wiener", wv=[0, 0, 0], wh=[0, 0, 0])
    assert restore_single_unit(plane, unit, 10) == plane


def test_wiener_passes_flat_plane_unchanged():
    plane = flat_plane(700, 48, 40)
    unit = av1_lr.Unit("wiener", wv=[3, -7, 15], wh=[-5, 8, 46])
    assert restore_single_unit(plane, unit, 10) == plane


def test_self_guided_with_w1_128_returns_input():
    plane = random_plane(4, 48, 40, 10)
    for sgr_set in range(16):
        unit = av1_lr.Unit("sgr", set=sgr_set, xqd=[0, 128])
        assert restore_single_unit(plane, unit, 10) == plane


def test_none_unit_returns_cdef_frame():
    cdef = random_plane(5, 48, 40, 8)
    deblock = random_plane(6, 48, 40, 8)
    out = av1_lr.restore_plane(cdef, deblock, 40, 48, 64, 8, 6, {}, 8)
    assert out == cdef


def test_source_rows_at_stripe_edges():
    # first luma stripe: rows above clamp to CDEF row 0
    assert av1_lr.source_row_index(-10, -8, 55, 119) == (True, 0)
    assert av1_lr.source_row_index(-9, -8, 55, 119) == (True, 0)
    # inner stripe: deblocked rows, the third row repeats the second
    assert av1_lr.source_row_index(54, 56, 119, 200) == (False, 54)
    assert av1_lr.source_row_index(53, 56, 119, 200) == (False, 54)
    assert av1_lr.source_row_index(122, 56, 119, 200) == (False, 121)
    # last stripe: rows below clamp to the last CDEF row
    assert av1_lr.source_row_index(121, 56, 119, 100) == (True, 100)


def test_rows_outside_stripe_come_from_deblocked_frame():
    cdef = random_plane(7, 32, 120, 10)
    deblock = random_plane(8, 32, 120, 10)
    unit = av1_lr.Unit("wiener", wv=[2, -10, 30], wh=[0, 0, 0])
    units = {(0, 0): unit, (1, 0): unit}
    out = av1_lr.restore_plane(cdef, deblock, 120, 32, 64, 8, 6, units, 10)
    changed = [row[:] for row in deblock]
    changed[53] = [0] * 32
    out_changed = av1_lr.restore_plane(cdef, changed, 120, 32, 64, 8, 6, units, 10)
    # row 53 is the third row above stripe 1 and is never read
    assert out_changed == out
    changed[54] = [0] * 32
    out_changed = av1_lr.restore_plane(cdef, changed, 120, 32, 64, 8, 6, units, 10)
    assert out_changed[:56] == out[:56]
    assert out_changed[56] != out[56]


def clamped(plane):
    height = len(plane)
    width = len(plane[0])
    return lambda y, x: plane[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)]


def shift_round(value, bits):
    return (value + ((1 << bits) >> 1)) >> bits


def wiener_whole_plane(plane, vertical, horizontal, bitdepth):
    # Separate form of the Wiener filter for a plane that lies inside one stripe and one unit.
    pixel = clamped(plane)
    height = len(plane)
    width = len(plane[0])
    hfilter = list(horizontal) + [128 - 2 * sum(horizontal)] + list(horizontal[::-1])
    vfilter = list(vertical) + [128 - 2 * sum(vertical)] + list(vertical[::-1])
    low = -(1 << (bitdepth + 3))
    high = (1 << (bitdepth + 5)) - 1 + low
    rows = {}
    for y in range(-3, height + 3):
        rows[y] = [min(max(shift_round(sum(hfilter[t] * pixel(y, x + t - 3) for t in range(7)), 3),
                           low), high) for x in range(width)]
    top = (1 << bitdepth) - 1
    return [[min(max(shift_round(sum(vfilter[t] * rows[y + t - 3][x] for t in range(7)), 11), 0), top)
             for x in range(width)] for y in range(height)]


def guided_pass(plane, radius, eps, radius2, bitdepth):
    pixel = clamped(plane)
    height = len(plane)
    width = len(plane[0])
    count = (2 * radius + 1) ** 2
    scale = ((1 << 20) + count * count * eps // 2) // (count * count * eps)
    reciprocal = (4096 + count // 2) // count
    coeff_a = {}
    coeff_b = {}
    for i in range(-1, height + 1):
        for j in range(-1, width + 1):
            window = [pixel(i + dy, j + dx) for dy in range(-radius, radius + 1)
                      for dx in range(-radius, radius + 1)]
            total = sum(window)
            mean_sq = shift_round(sum(v * v for v in window), 2 * (bitdepth - 8))
            mean = shift_round(total, bitdepth - 8)
            z = shift_round(max(0, mean_sq * count - mean * mean) * scale, 20)
            a2 = 256 if z >= 255 else (1 if z == 0 else ((z << 8) + z // 2) // (z + 1))
            coeff_a[i, j] = a2
            coeff_b[i, j] = shift_round((256 - a2) * total * reciprocal, 12)
    out = []
    for i in range(height):
        line = []
        for j in range(width):
            if radius2:
                # odd rows use their own row, even rows the odd rows above and below
                sources = [i] if i % 2 else [i - 1, i + 1]
                a = sum(6 * coeff_a[r, j] + 5 * (coeff_a[r, j - 1] + coeff_a[r, j + 1]) for r in sources)
                b = sum(6 * coeff_b[r, j] + 5 * (coeff_b[r, j - 1] + coeff_b[r, j + 1]) for r in sources)
                bits = 8 if i % 2 else 9
            else:
                cross = [(0, 0), (-1, 0), (1, 0), (0, -1), (0, 1)]
                corner = [(-1, -1), (-1, 1), (1, -1), (1, 1)]
                a = (4 * sum(coeff_a[i + dy, j + dx] for dy, dx in cross)
                     + 3 * sum(coeff_a[i + dy, j + dx] for dy, dx in corner))
                b = (4 * sum(coeff_b[i + dy, j + dx] for dy, dx in cross)
                     + 3 * sum(coeff_b[i + dy, j + dx] for dy, dx in corner))
                bits = 9
            line.append(shift_round(a * plane[i][j] + b, bits))
        out.append(line)
    return out


def self_guided_whole_plane(plane, sgr_set, xqd, bitdepth):
    r0, e0, r1, e1 = av1_lr.SGR_PARAMS[sgr_set]
    flt0 = guided_pass(plane, r0, e0, True, bitdepth) if r0 else None
    flt1 = guided_pass(plane, r1, e1, False, bitdepth) if r1 else None
    w0, w1 = xqd
    w2 = 128 - w0 - w1
    top = (1 << bitdepth) - 1
    out = []
    for i, row in enumerate(plane):
        line = []
        for j, value in enumerate(row):
            u = value << 4
            v = w1 * u + w0 * (flt0[i][j] if flt0 else u) + w2 * (flt1[i][j] if flt1 else u)
            line.append(min(max(shift_round(v, 11), 0), top))
        out.append(line)
    return out


def test_wiener_matches_separate_form():
    rng = random.Random(10)
    for bitdepth in (8, 10):
        plane = random_plane(11 + bitdepth, 24, 20, bitdepth)
        for _ in range(3):
            vertical = [rng.randint(av1_lr.WIENER_TAPS_MIN[i], av1_lr.WIENER_TAPS_MAX[i]) for i in range(3)]
            horizontal = [rng.randint(av1_lr.WIENER_TAPS_MIN[i], av1_lr.WIENER_TAPS_MAX[i]) for i in range(3)]
            unit = av1_lr.Unit("wiener", wv=vertical, wh=horizontal)
            expected = wiener_whole_plane(plane, vertical, horizontal, bitdepth)
            assert restore_single_unit(plane, unit, bitdepth, 24, 20) == expected


def test_wiener_intermediate_clip_is_reached():
    # Taps -5 -23 -17 give a centre tap of 218: Round2(218 * 1023, 3) = 27877 clips to 24575,
    # and the vertical taps 0 0 32 (centre 64) give Round2(64 * 24575, 11) = 768, not 871.
    plane = flat_plane(0, 24, 20)
    plane[10][12] = 1023
    unit = av1_lr.Unit("wiener", wv=[0, 0, 32], wh=[-5, -23, -17])
    assert restore_single_unit(plane, unit, 10, 24, 20)[10][12] == 768


def test_self_guided_matches_whole_plane_form():
    rng = random.Random(12)
    for bitdepth in (8, 10):
        plane = random_plane(13 + bitdepth, 20, 18, bitdepth)
        for sgr_set in (0, 5, 9, 10, 13, 14, 15):
            xqd = [0 if sgr_set in range(10, 14) else rng.randint(-96, 31), rng.randint(-32, 95)]
            unit = av1_lr.Unit("sgr", set=sgr_set, xqd=xqd)
            expected = self_guided_whole_plane(plane, sgr_set, xqd, bitdepth)
            assert restore_single_unit(plane, unit, bitdepth, 20, 18) == expected


def test_upscale_worked_example():
    # x = 1 at 2:1: position 4225, source pixel 0, phase 16 (taps -1 5 -17 112 38 -12 4 -1)
    # over columns 0 0 0 0 1 2 3 4 of a ramp 0 10 20 ...: 380 - 240 + 120 - 40 = 220, Round2 gives 2
    ramp = [[10 * k for k in range(16)]]
    assert av1_lr.upscale_position(1, 8192, 12417) == (0, 16)
    assert av1_lr.upscale_plane(ramp, 16, 32, 8192, 12417, 10)[0][1] == 2


def test_chroma_unit_rows_start_four_rows_up():
    plane = random_plane(14, 32, 64, 8)
    wiener = av1_lr.Unit("wiener", wv=[0, -10, 30], wh=[0, 4, -9])
    out = av1_lr.restore_plane(plane, plane, 64, 32, 32, 4, 5, {(1, 0): wiener}, 8)
    assert out[:28] == plane[:28]
    assert all(out[y] != plane[y] for y in range(28, 64))


# block geometry

def geometry(src_width, dst_width, step, init_pos, plane_h=120, chroma=False):
    sub = 1 if chroma else 0
    return srlr.PlaneGeometry(0, src_width, dst_width, plane_h, step, init_pos, 6,
                              64 >> sub, 8 >> sub, [])


def restored_ranges(g):
    slices = srlr.slice_columns(g)
    ranges = [(s.out_start, s.out_end) for s in slices]
    return ranges, srlr.tail_columns(g, slices)


def test_restored_columns_4k_2to1():
    ranges, tail = restored_ranges(geometry(1920, 3840, 8192, 12417))
    assert ranges[0] == (0, 118)
    assert ranges[1] == (118, 246)
    assert tail == (3830, 3840)


def test_restored_columns_4k_1to1():
    ranges, tail = restored_ranges(geometry(3840, 3840, 16384, 16384))
    assert ranges[0] == (0, 57)
    assert ranges[1] == (57, 121)
    assert tail == (3833, 3840)


def test_restored_columns_partition_each_row():
    for g in (geometry(1920, 3840, 8192, 12417), geometry(3840, 3840, 16384, 16384),
              geometry(3416, 3840, 14562, 15858), geometry(216, 243, *av1_lr.superres_step(216, 243)),
              geometry(200, 400, 8192, 12417)):
        ranges, tail = restored_ranges(g)
        ranges.append(tail)
        assert ranges[0][0] == 0
        assert ranges[-1][1] == g.dst_width
        for (_, end), (start, _) in zip(ranges, ranges[1:]):
            assert end == start


def test_stripe_rows():
    luma = [s.rows for s in srlr.stripe_list(geometry(256, 512, 8192, 12417, plane_h=130))]
    assert luma == [56, 64, 10]
    chroma = [s.rows for s in srlr.stripe_list(geometry(128, 256, 8192, 12417, plane_h=65,
                                                        chroma=True))]
    assert chroma == [28, 32, 5]


# streams

def decode_dst(streams):
    rows = []
    row = []
    for eos, eol, keep, data in streams.dst:
        row.append(data & 0x3FF)
        if keep == 3:
            row.append(data >> 10)
        else:
            assert keep == 1 and data >> 10 == 0
        if eol:
            rows.append(row)
            row = []
    assert row == []
    return rows


def test_dst_stream_reassembles_restored_plane():
    frame = gen_cases.case_list()["frame_edges"][0]
    streams, planes = srlr.frame_streams(frame, 0)
    model = planes[0]
    rows = iter(decode_dst(streams))
    rebuilt = [[] for _ in range(model.geometry.plane_h)]
    for stripe in model.stripes:
        for _ in range(len(model.slices) + 1):
            for y in range(stripe.first_row, stripe.last_row + 1):
                rebuilt[y] += next(rows)
    assert rebuilt == model.restored


def test_cdef_stream_rows_per_slice():
    frame = gen_cases.case_list()["small"][0]
    streams, planes = srlr.frame_streams(frame, 0)
    model = planes[0]
    eos_count = sum(eos for eos, _, _ in streams.cdef)
    eol_count = sum(eol for _, eol, _ in streams.cdef)
    assert eos_count == len(model.slices)
    assert eol_count == len(model.slices) * (model.stripes[0].rows + 4)


def test_unit_words_follow_column_units():
    frame = gen_cases.case_list()["sgr_edges"][0]
    streams, planes = srlr.frame_streams(frame, 0)
    model = planes[0]
    headers = [i for i, word in enumerate(streams.lrp) if word >> 63]
    assert len(headers) == len(model.slices) * len(model.stripes)
    counts = [b - a - 1 for a, b in zip(headers, headers[1:] + [len(streams.lrp)])]
    assert counts[:3] == [2, 3, 3]


# committed case files

def read_hex(case, name):
    with open(os.path.join(gen_cases.CASES_DIR, case, name)) as handle:
        lines = [line.split("//")[0] for line in handle]
    values = [int(word, 16) for word in " ".join(lines).split()]
    assert values[0] == len(values) - 1
    return values[1:]


def test_case_files_agree_with_each_other():
    for case in gen_cases.case_list():
        regs = read_hex(case, "regs.hex")
        lrp = read_hex(case, "lrp.hex")
        cdef = read_hex(case, "cdef.hex")
        dst = read_hex(case, "dst.hex")
        marks = read_hex(case, "marks.hex")
        headers = sum(word >> 63 for word in lrp)
        assert lrp[0] >> 63 and (lrp[0] >> 60) & 1
        assert sum(beat >> 21 for beat in cdef) == headers
        assert cdef[-1] >> 21 == 1
        assert sum(beat >> 23 for beat in dst) == len(marks)
        assert dst[-1] >> 23 == 1
        commits = [entry for entry in regs if (entry >> 32) & 0xFFF == srlr.ADDR_COMMIT]
        assert len(commits) == sum((word >> 63) & (word >> 60) for word in lrp)
        assert regs[-1] in commits
        assert sum((mark >> 2) & 1 for mark in marks) == len(commits)


def test_committed_small_case_is_current():
    streams = srlr.Streams()
    for index, frame in enumerate(gen_cases.case_list()["small"]):
        srlr.frame_streams(frame, index, streams)
    assert read_hex("small", "lrp.hex") == streams.lrp
    assert read_hex("small", "dst.hex") == [(eos << 23) | (eol << 22) | (keep << 20) | data
                                            for eos, eol, keep, data in streams.dst]
