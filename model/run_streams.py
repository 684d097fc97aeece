#!/usr/bin/env python3
"""Runs the reference model on the input streams of a case and writes, or checks, the expected dst_ stream.

Usage: run_streams.py CASE_DIR [--out DST_HEX] [--expect DST_HEX]

CASE_DIR holds regs.hex, lrp.hex and cdef.hex in the format of tests/cases/. The streams must hold whole frames,
each opened by a FRAME_FIRST header and configured by its own COMMIT, as the testbench plays them.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import av1_lr  # noqa: E402
from model import srlr_model as srlr  # noqa: E402

TYPE_NAME = {0: "none", 1: "wiener", 2: "sgr"}


class StreamError(Exception):
    pass


def read_hex(path):
    with open(path) as handle:
        text = "".join(line.split("//")[0] + "\n" for line in handle)
    values = [int(word, 16) for word in text.split()]
    if not values or values[0] != len(values) - 1:
        raise StreamError(f"{path}: the first entry must count the entries that follow")
    return values[1:]


def field(word, low, bits, signed=False):
    value = (word >> low) & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


# registers: the staging set at each COMMIT, one set a frame

def committed_sets(regs):
    staging = {}
    sets = []
    for entry in regs:
        addr = field(entry, 32, 12)
        data = field(entry, 0, 32)
        if addr == srlr.ADDR_COMMIT:
            if data & 1:
                sets.append(dict(staging))
        else:
            staging[addr] = data
    return sets


def plane_geometry(registers, plane):
    base = srlr.BANK_BASE[plane]

    def reg(offset):
        return registers.get(base + offset, 0)

    count = reg(srlr.REG_TILE_COUNT) & 0x7
    return srlr.PlaneGeometry(
        plane=plane,
        src_width=reg(srlr.REG_SRC_WIDTH) & 0x1FFF,
        dst_width=reg(srlr.REG_DST_WIDTH) & 0x1FFF,
        plane_h=reg(srlr.REG_PLANE_H) & 0x1FFF,
        step=reg(srlr.REG_STEP) & 0x7FFF,
        init_pos=reg(srlr.REG_INIT_POS) & 0x7FFF,
        unit_size_log2=reg(srlr.REG_UNIT_SIZE) & 0xF,
        stripe_height=reg(srlr.REG_STRIPE) & 0x7F,
        stripe_offset=(reg(srlr.REG_STRIPE) >> 8) & 0x7F,
        tile_edges=[reg(srlr.REG_TILE_EDGE + 4 * i) & 0x1FFF for i in range(count)],
    )


# parameter words

def decode_unit(word):
    kind = TYPE_NAME.get(field(word, 61, 2))
    if kind is None:
        raise StreamError(f"unit word {word:016x} has TYPE 3")
    if kind == "wiener":
        return av1_lr.Unit(kind=kind,
                           wv=[field(word, 7 * i, 7, True) for i in range(3)],
                           wh=[field(word, 21 + 7 * i, 7, True) for i in range(3)])
    if kind == "sgr":
        return av1_lr.Unit(kind=kind, set=field(word, 0, 4),
                           xqd=[field(word, 4, 8, True), field(word, 12, 8, True)])
    return av1_lr.Unit()


# pixel beats: one slice's rows up to its cdef_eos

def slice_rows(beats, position, width):
    per_row = (width + srlr.LANES - 1) // srlr.LANES
    rows = []
    row = []
    while True:
        if position >= len(beats):
            raise StreamError("cdef stream ends inside a slice")
        beat = beats[position]
        position += 1
        row += [field(beat, 10 * lane, 10) for lane in range(srlr.LANES)]
        eol = field(beat, 20, 1)
        eos = field(beat, 21, 1)
        if eol != (len(row) == per_row * srlr.LANES):
            raise StreamError(f"cdef beat {position - 1}: cdef_eol does not end a row of {per_row} beats")
        if eol:
            rows.append(row[:width])
            row = []
        if eos:
            if not eol:
                raise StreamError(f"cdef beat {position - 1}: cdef_eos without cdef_eol")
            return rows, position


class PlaneState:
    def __init__(self, geometry):
        self.geometry = geometry
        self.slices = srlr.slice_columns(geometry)
        self.stripes = srlr.stripe_list(geometry)
        self.cdef = [[None] * geometry.src_width for _ in range(geometry.plane_h)]
        self.deblock = {}
        self.units = {}


def store_unit(state, key, unit):
    known = state.units.setdefault(key, unit)
    if known != unit:
        raise StreamError(f"unit {key} of plane {state.geometry.plane} differs between two slices")


def read_frames(regs, lrp, cdef):
    """Splits the streams into frames: each frame's planes and its slices in stream order."""
    sets = committed_sets(regs)
    frames = []
    word_index = 0
    beat_index = 0
    while word_index < len(lrp):
        header = lrp[word_index]
        word_index += 1
        if not header >> 63:
            raise StreamError(f"lrp word {word_index - 1} is a unit word where a header is expected")
        plane = field(header, 61, 2)
        if plane == 3:
            raise StreamError(f"lrp word {word_index - 1} has PLANE 3")
        if field(header, 60, 1):
            if len(frames) == len(sets):
                raise StreamError("a FRAME_FIRST header has no COMMIT of its own")
            frames.append({"registers": sets[len(frames)], "planes": {}, "order": []})
        elif not frames:
            raise StreamError("the first header lacks FRAME_FIRST")
        frame = frames[-1]
        if plane not in frame["planes"]:
            frame["planes"][plane] = PlaneState(plane_geometry(frame["registers"], plane))
        state = frame["planes"][plane]
        g = state.geometry

        stripe_index = field(header, 48, 8)
        slice_index = field(header, 0, 13) // srlr.SLICE_COLUMNS
        if stripe_index >= len(state.stripes) or slice_index >= len(state.slices):
            raise StreamError(f"header {header:016x} names a stripe or slice outside plane {plane}")
        stripe = state.stripes[stripe_index]
        slice_ = state.slices[slice_index]
        last = slice_index == len(state.slices) - 1
        if field(header, 59, 1) != (slice_index == 0) or field(header, 58, 1) != last:
            raise StreamError(f"header {header:016x}: STRIPE_FIRST or STRIPE_LAST does not match the geometry")

        # unit words, left to right over the restored columns (and the tail after a stripe's last slice)
        end = g.dst_width if last else slice_.out_end
        unit_row = srlr.unit_row_of_stripe(g, stripe)
        first = srlr.unit_of_column(g, slice_.out_start)
        final = srlr.unit_of_column(g, end - 1)
        for column in range(first, final + 1):
            if word_index >= len(lrp) or lrp[word_index] >> 63:
                raise StreamError(f"slice {header:016x} has fewer than {final - first + 1} unit words")
            store_unit(state, (unit_row, column), decode_unit(lrp[word_index]))
            word_index += 1

        # two rows above, two below, then the stripe
        width = slice_.src_end - slice_.src_start
        rows, beat_index = slice_rows(cdef, beat_index, width)
        if len(rows) != stripe.rows + 4:
            raise StreamError(f"slice {header:016x} has {len(rows)} rows, not {stripe.rows + 4}")
        columns = slice(slice_.src_start, slice_.src_end)
        for y, row in zip(range(stripe.first_row, stripe.last_row + 1), rows[4:]):
            state.cdef[y][columns] = row
        edges = (stripe.start_y - 2, stripe.start_y - 1, stripe.end_y + 1, stripe.end_y + 2)
        for y, row in zip(edges, rows[:4]):
            from_cdef, source = av1_lr.source_row_index(y, stripe.start_y, stripe.end_y, g.plane_h - 1)
            state.deblock.setdefault((from_cdef, source), [None] * g.src_width)[columns] = row

        frame["order"].append((state, stripe, slice_, last))

    if beat_index != len(cdef):
        raise StreamError(f"{len(cdef) - beat_index} cdef beats follow the last slice")
    return frames


def restore(frame):
    bitdepth = 10 if frame["registers"].get(srlr.ADDR_FORMAT, 0) & 1 else 8
    restored = {}
    for plane, state in frame["planes"].items():
        g = state.geometry
        if any(None in row for row in state.cdef):
            raise StreamError(f"plane {plane} is not complete in its frame")

        # Rows outside a stripe are read only where the stream brought them, so the others may hold anything.
        deblock = [list(row) for row in state.cdef]
        for (from_cdef, y), row in state.deblock.items():
            if None in row:
                raise StreamError(f"edge row {y} of plane {plane} is not complete")
            if from_cdef and row != state.cdef[y]:
                raise StreamError(f"edge row {y} of plane {plane} differs from the CDEF row that it stands for")
            if not from_cdef:
                deblock[y] = row

        cdef_up = av1_lr.upscale_plane(state.cdef, g.src_width, g.dst_width, g.step, g.init_pos, bitdepth)
        deblock_up = av1_lr.upscale_plane(deblock, g.src_width, g.dst_width, g.step, g.init_pos, bitdepth)
        restored[plane] = av1_lr.restore_plane(cdef_up, deblock_up, g.plane_h, g.dst_width, g.stripe_height,
                                               g.stripe_offset, g.unit_size_log2, state.units, bitdepth)
    return restored


def expected_dst(frames):
    streams = srlr.Streams()
    for frame in frames:
        restored = restore(frame)
        for state, stripe, slice_, last in frame["order"]:
            pixels = restored[state.geometry.plane]
            rows = range(stripe.first_row, stripe.last_row + 1)
            srlr.add_output_rows(streams, pixels, rows, slice_.out_start, slice_.out_end)
            if last:
                tail_start, tail_end = srlr.tail_columns(state.geometry, state.slices)
                srlr.add_output_rows(streams, pixels, rows, tail_start, tail_end)
    return [(eos << 23) | (eol << 22) | (keep << 20) | data for eos, eol, keep, data in streams.dst]


def describe(beat):
    return (f"eos {field(beat, 23, 1)} eol {field(beat, 22, 1)} keep {field(beat, 20, 2):02b} "
            f"pixels {field(beat, 0, 10)} {field(beat, 10, 10)}")


def compare(beats, expected_path):
    expected = read_hex(expected_path)
    mismatches = [i for i, (got, want) in enumerate(zip(beats, expected)) if got != want]
    for i in mismatches[:12]:
        print(f"beat {i}: model {describe(beats[i])}, expected {describe(expected[i])}")
    if len(beats) != len(expected):
        print(f"the model gives {len(beats)} beats, {expected_path} holds {len(expected)}")
    if mismatches or len(beats) != len(expected):
        print(f"MODEL CHECK FAIL: {len(mismatches)} of {min(len(beats), len(expected))} beats differ")
        return False
    print(f"MODEL CHECK PASS: {len(beats)} dst beats equal {expected_path}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case_dir")
    parser.add_argument("--out", help="write the expected dst_ stream here")
    parser.add_argument("--expect", help="compare with this dst_ stream and fail on a difference")
    args = parser.parse_args()

    try:
        frames = read_frames(*(read_hex(os.path.join(args.case_dir, name))
                               for name in ("regs.hex", "lrp.hex", "cdef.hex")))
        beats = expected_dst(frames)
    except (StreamError, OSError, ValueError) as error:
        print(f"MODEL CHECK FAIL: {error}")
        return 1

    print(f"{args.case_dir}: {len(frames)} frames, {sum(len(f['order']) for f in frames)} slices, {len(beats)} dst beats")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"{len(beats):06x}\n")
            handle.writelines(f"{beat:06x}\n" for beat in beats)
    try:
        if args.expect and not compare(beats, args.expect):
            return 1
    except (StreamError, OSError, ValueError) as error:
        print(f"MODEL CHECK FAIL: {error}")
        return 1
    if not args.out and not args.expect:
        print("nothing to do: give --out, --expect or both")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
