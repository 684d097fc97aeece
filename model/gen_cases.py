#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import av1_lr  # noqa: E402
from model import srlr_model as srlr  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


def random_unit(rng, kind, plane, sgr_set=None):
    """A unit with decoded-range parameters; fields of the other types hold junk."""
    first_tap = 0 if plane != srlr.PLANE_LUMA else None
    wiener = []
    for _ in range(2):
        taps = [rng.randint(av1_lr.WIENER_TAPS_MIN[i], av1_lr.WIENER_TAPS_MAX[i]) for i in range(3)]
        if first_tap is not None and kind == "wiener":
            taps[0] = first_tap
        wiener.append(taps)

    if sgr_set is None:
        sgr_set = rng.randrange(16)
    r0 = av1_lr.SGR_PARAMS[sgr_set][0]
    r1 = av1_lr.SGR_PARAMS[sgr_set][2]
    xqd0 = rng.randint(av1_lr.SGRPROJ_XQD_MIN[0], av1_lr.SGRPROJ_XQD_MAX[0])
    xqd1 = rng.randint(av1_lr.SGRPROJ_XQD_MIN[1], av1_lr.SGRPROJ_XQD_MAX[1])
    if kind == "sgr":
        if not r0:
            xqd0 = 0
        if not r1:
            xqd1 = av1_lr.clip3(av1_lr.SGRPROJ_XQD_MIN[1], av1_lr.SGRPROJ_XQD_MAX[1],
                                (1 << av1_lr.SGRPROJ_PRJ_BITS) - xqd0)
    return av1_lr.Unit(kind=kind, wv=wiener[0], wh=wiener[1], set=sgr_set, xqd=[xqd0, xqd1])


def parse_layout(rng, layout, plane):
    """Layout entries: 'n' none, 'w' Wiener, 'wx' Wiener with the largest centre tap,
    's' self-guided with a random set, 'sN' self-guided set N."""
    units = {}
    for row, entries in enumerate(layout):
        for col, entry in enumerate(entries):
            if entry == "n":
                units[(row, col)] = random_unit(rng, "none", plane)
            elif entry == "w":
                units[(row, col)] = random_unit(rng, "wiener", plane)
            elif entry == "wx":
                unit = random_unit(rng, "wiener", plane)
                unit.wh = list(av1_lr.WIENER_TAPS_MIN)
                if plane != srlr.PLANE_LUMA:
                    unit.wh[0] = 0
                units[(row, col)] = unit
            else:
                sgr_set = int(entry[1:]) if len(entry) > 1 else None
                units[(row, col)] = random_unit(rng, "sgr", plane, sgr_set)
    return units


def random_layout(rng, frame, plane):
    geometry = srlr.plane_geometry(frame, plane)
    rows, cols = srlr.unit_grid(geometry)
    return [[rng.choice(["n", "w", "wx", "s", "s", "s"]) for _ in range(cols)] for _ in range(rows)]


def frame(upscaled_width, height, denom, bitdepth, unit_log2, seed, layouts=None, chroma=False,
          chroma_unit_log2=None, tile_starts=()):
    # The pixel content draws from random.Random(seed), so the units use their own stream.
    rng = random.Random(f"units {seed}")
    f = srlr.Frame(
        upscaled_width=upscaled_width,
        frame_height=height,
        superres_denom=denom,
        bitdepth=bitdepth,
        chroma=chroma,
        unit_size_log2=(unit_log2, chroma_unit_log2 or unit_log2),
        tile_starts=list(tile_starts),
        units={},
        seed=seed,
    )
    planes = [srlr.PLANE_LUMA, srlr.PLANE_CB, srlr.PLANE_CR] if chroma else [srlr.PLANE_LUMA]
    for plane in planes:
        layout = (layouts or {}).get(plane) or random_layout(rng, f, plane)
        rows, cols = srlr.unit_grid(srlr.plane_geometry(f, plane))
        if len(layout) != rows or any(len(entries) != cols for entries in layout):
            raise ValueError(f"layout of plane {plane} is not {rows} x {cols} units")
        f.units[plane] = parse_layout(rng, layout, plane)
    return f


def case_list():
    cases = {}

    # 2:1 uses the largest denominator (16), 9:8 the smallest (9)
    cases["small"] = [frame(256, 56, 16, 10, 6, 101, {0: [["s1", "wx", "n", "s13"]]})]

    cases["workload"] = [frame(512, 120, 16, 10, 6, 102, {0: [
        ["s0", "wx", "s10", "n", "s14", "w", "s5", "s9"],
        ["s4", "s12", "s15", "s1", "s10", "s3", "s14", "s7"],
    ]})]

    cases["sustained_1to1"] = [frame(256, 120, 8, 10, 6, 103, {0: [
        ["s2", "w", "n", "s11"],
        ["wx", "s8", "s14", "w"],
    ]})]

    cases["yuv_9to8"] = [frame(243, 72, 9, 8, 6, 104, chroma=True, chroma_unit_log2=5,
                               tile_starts=(64, 128, 192))]

    cases["sgr_edges"] = [
        frame(384, 64, 16, 10, 6, 105, {0: [["w", "s0", "s9", "s10", "s14", "n"]]}),
        frame(192, 64, 8, 10, 6, 106, {0: [["s0", "s11", "s15"]]}),
    ]

    cases["frame_edges"] = [frame(400, 130, 16, 8, 6, 107, {0: [
        ["s2", "w", "n", "s13", "w", "s15"],
        ["n", "s6", "wx", "s10", "s4", "w"],
    ]})]

    cases["commit"] = [
        frame(256, 56, 16, 10, 6, 108),
        frame(128, 56, 8, 8, 7, 109),
        frame(144, 56, 9, 10, 8, 110),
    ]

    # the middle slice of frame 0 has no self-guided unit; frames change bit depth and ratio
    cases["clock_stop"] = [
        frame(384, 24, 16, 10, 6, 111, {0: [["s0", "w", "n", "wx", "s13", "s9"]]}),
        frame(384, 24, 16, 8, 6, 154, {0: [["s3", "s11", "s14", "s6", "s10", "s2"]]}),
        frame(128, 24, 8, 10, 6, 121, {0: [["s5", "s15"]]}),
    ]

    # one slice a stripe, and the last stripes two and one rows high
    cases["narrow"] = [frame(16, 58, 8, 8, 6, 114, chroma=True, chroma_unit_log2=5)]

    # all seven tile-column edges, one inside each slice from the second on
    cases["tile_edges"] = [frame(576, 24, 9, 10, 6, 131, {0: [
        ["s3", "w", "s12", "n", "s7", "wx", "s14", "s0", "w"],
    ]}, tile_starts=(64, 128, 192, 256, 320, 384, 448))]
    # two one-slice frames whose FRAME_FIRST headers both wait behind frame 0
    cases["commit_deferred"] = [
        frame(256, 56, 16, 10, 6, 160),
        frame(64, 56, 8, 10, 6, 161),
        frame(128, 40, 16, 8, 6, 162),
    ]

    # 1:1 with a 4-column chroma last slice (2 beats a row), all units Wiener
    cases["short_chroma_slice"] = [frame(129, 60, 8, 8, 6, 197, {
        0: [["w", "w"]], 1: [["w"]], 2: [["w"]],
    }, chroma=True, chroma_unit_log2=6)]

    # 1:1 luma with an 8-column last slice, all units Wiener
    cases["short_luma_slice"] = [frame(193, 146, 8, 8, 7, 171, {0: [["w", "w"]]})]

    # streams for the malformed-stream runs in mid-frame, one geometry each
    cases["yuv_1to1"] = [frame(200, 120, 8, 8, 6, 172, chroma=True, chroma_unit_log2=5)]
    cases["yuv_5to4"] = [frame(300, 69, 10, 10, 7, 173, chroma=True, chroma_unit_log2=6)]
    cases["yuv_3to2"] = [frame(270, 22, 12, 8, 6, 174, chroma=True, chroma_unit_log2=5)]
    cases["yuv_11to8"] = [frame(204, 11, 11, 10, 8, 175, chroma=True, chroma_unit_log2=8)]

    # chroma stripe 2 of a 61-row plane is a single row
    cases["yuv_13to8"] = [frame(265, 121, 13, 10, 7, 176, chroma=True, chroma_unit_log2=7)]
    return cases


def write_hex(path, entries, digits, generator="model/gen_cases.py from the reference model"):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {generator}; do not edit.\n")
        handle.write(f"{len(entries):0{digits}x}\n")
        for value in entries:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, frames):
    streams = srlr.Streams()
    for index, f in enumerate(frames):
        srlr.frame_streams(f, index, streams)

    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "regs.hex"),
              [(f << 44) | (addr << 32) | data for f, addr, data in streams.regs], 13)
    write_hex(os.path.join(folder, "lrp.hex"), streams.lrp, 16)
    write_hex(os.path.join(folder, "cdef.hex"),
              [(eos << 21) | (eol << 20) | data for eos, eol, data in streams.cdef], 6)
    write_hex(os.path.join(folder, "dst.hex"),
              [(eos << 23) | (eol << 22) | (keep << 20) | data
               for eos, eol, keep, data in streams.dst], 6)
    write_hex(os.path.join(folder, "marks.hex"), streams.marks, 4)
    return streams


def main(names):
    cases = case_list()
    for name in names or cases:
        streams = write_case(name, cases[name])
        print(f"{name}: {len(streams.regs)} register writes, {len(streams.lrp)} lrp words, "
              f"{len(streams.cdef)} cdef beats, {len(streams.dst)} dst beats, "
              f"{len(streams.marks)} dst_eos")


if __name__ == "__main__":
    main(sys.argv[1:])
