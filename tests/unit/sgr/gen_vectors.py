#!/usr/bin/env python3
"""Stimulus and expected pixels of one srlr_sgr_filter unit bench case, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import av1_lr  # noqa: E402

QUEUE = 8

# stimulus word, from the least significant bit
FIELDS = [
    ("pass_start", 1), ("pass_dup", 1), ("pass_copy", 1), ("pass_output", 1),
    ("out_row_odd", 1), ("left_edge", 1), ("ctx_pixels", 60), ("ev_valid", 1),
    ("ev_index", 6), ("ev_last", 1), ("ev_pixels", 140), ("ev_lane_valid", 2),
    ("ev_is_sgr", 2), ("ev_set", 8), ("ev_xqd", 32), ("output_due", 1), ("reset", 1),
]


def pack(values):
    word = 0
    shift = 0
    for name, width in FIELDS:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << shift
        shift += width
    return word, shift


def make_plane(rng, height, width, bitdepth, smooth):
    """Patches of flat, ramped and noisy texture, so z covers its whole range."""
    top = (1 << bitdepth) - 1
    plane = [[0] * width for _ in range(height)]
    for y0 in range(0, height, 8):
        for x0 in range(0, width, 8):
            kind = rng.random()
            base = rng.randrange(top + 1)
            noise = 0 if kind < smooth else rng.choice([1, 2, 4, 16, 64, top])
            slope = rng.choice([-3, -1, 0, 1, 2]) if kind < 0.5 else 0
            for y in range(y0, min(y0 + 8, height)):
                for x in range(x0, min(x0 + 8, width)):
                    v = base + slope * (x - x0 + y - y0) + rng.randint(-noise, noise)
                    plane[y][x] = max(0, min(top, v))
    return plane


def random_unit(rng, sets):
    kind = rng.choice(["sgr", "sgr", "sgr", "wiener", "none"])
    unit = av1_lr.Unit(kind=kind)
    if kind == "wiener":
        unit.wv = [rng.randint(-5, 10), rng.randint(-23, 8), rng.randint(-17, 46)]
        unit.wh = [rng.randint(-5, 10), rng.randint(-23, 8), rng.randint(-17, 46)]
    unit.set = rng.choice(sets)
    unit.xqd = [rng.randint(-96, 31), rng.randint(-32, 95)]
    return unit


def slice_cuts(rng, width, narrow, edge_offset):
    """First upscaled column of each slice; the last one is the tail, up to width + 2.

    With edge_offset, every cut lies that many columns right of a multiple of 32, so the
    unit edges meet the first and last events of the slices at a chosen place.
    """
    cuts = [0]
    while True:
        remaining = width + 3 - cuts[-1]
        if remaining <= 128 and (len(cuts) >= 3 or remaining <= 40):
            return cuts
        if narrow and len(cuts) == 2:
            step = narrow
        elif edge_offset is not None:
            choices = [c for c in range(cuts[-1] + 24, cuts[-1] + min(128, remaining - 4) + 1)
                       if c % 32 == edge_offset]
            step = rng.choice(choices) - cuts[-1] if choices else rng.randint(24, min(128, remaining - 4))
        else:
            step = rng.randint(24, min(128, remaining - 4))
        cuts.append(cuts[-1] + step)


def layout(rng, passes, mode):
    """Cycle by cycle stimulus of the passes.

    tight: events back to back (a pass of one event is followed by an idle cycle), every start
    two cycles ahead of its first event.
    gaps: idle cycles between and inside passes, starts two to four cycles ahead.
    early: events back to back, starts up to 24 cycles ahead, with at most QUEUE + 1 passes
    started and waiting for their first event, as a core with a deep pipeline would send them.
    """
    event_cycles = []
    first_cycles = []
    cycle = 30
    for _, events in passes:
        if mode == "gaps":
            cycle += rng.randint(0, 3)
        first_cycles.append(cycle)
        for j in range(len(events)):
            if mode == "gaps" and j > 0 and rng.random() < 0.15:
                cycle += rng.randint(1, 3)
            event_cycles.append(cycle)
            cycle += 1
        # the first events of two passes must be two cycles apart
        cycle = max(cycle, first_cycles[-1] + 2)
    starts = []
    for p, first in enumerate(first_cycles):
        if mode == "early":
            lead = rng.randint(2, 24)
        elif mode == "gaps":
            lead = rng.randint(2, 4)
        else:
            lead = 2
        at = first - lead
        if starts:
            at = max(at, starts[-1] + 1)
        if p >= QUEUE + 1:
            at = max(at, first_cycles[p - QUEUE - 1])
        assert 0 <= at <= first - 2
        starts.append(at)
    cycles = [{} for _ in range(cycle)]
    flat = [event for _, events in passes for event in events]
    for at, event in zip(event_cycles, flat):
        cycles[at] = dict(event)
    for at, (start, _) in zip(starts, passes):
        cycles[at].update(start)
    return cycles


def build(args):
    rng = random.Random(args.seed)
    width = args.width
    height = args.height
    bitdepth = args.bitdepth
    stripe_height = 32
    stripe_offset = 4
    unit_log2 = 5

    cdef = make_plane(rng, height, width, bitdepth, 0.4)
    deblock = make_plane(rng, height, width, bitdepth, 0.4)

    unit_rows = av1_lr.count_units_in_frame(1 << unit_log2, height)
    unit_cols = av1_lr.count_units_in_frame(1 << unit_log2, width)
    sets = [int(s) for s in args.sets.split(",")]
    units = {}
    for row in range(unit_rows):
        for col in range(unit_cols):
            units[(row, col)] = random_unit(rng, sets)
            if args.every_set:
                # every set of the list in turn, all self-guided
                units[(row, col)].kind = "sgr"
                units[(row, col)].set = sets[(row * unit_cols + col) % len(sets)]
    # fixed neighbours that the review named: set 0 next to 9, 10 next to 14, and a non-sgr unit
    if unit_cols >= 5 and not args.every_set:
        units[(0, 0)] = av1_lr.Unit(kind="sgr", set=0, xqd=[-32, 31])
        units[(0, 1)] = av1_lr.Unit(kind="sgr", set=9, xqd=[10, 40])
        units[(0, 2)] = av1_lr.Unit(kind="sgr", set=10, xqd=[-96, 95])
        units[(0, 3)] = av1_lr.Unit(kind="sgr", set=14, xqd=[31, -32])
        units[(0, 4)] = av1_lr.Unit(kind="wiener", wv=[3, -7, 15], wh=[1, 2, 3])

    expected_plane = av1_lr.restore_plane(cdef, deblock, height, width, stripe_height,
                                          stripe_offset, unit_log2, units, bitdepth)

    # the units that the RTL is told, possibly with one set changed to show that the bench fails
    rtl_units = dict(units)
    if args.corrupt:
        key = (0, 1)
        bad = av1_lr.Unit(kind="sgr", set=(units[key].set + 1) % 10, xqd=units[key].xqd)
        rtl_units[key] = bad

    restorer = av1_lr._Restorer(cdef, deblock, width - 1, height - 1, bitdepth)
    garbage = lambda: rng.randrange(1 << bitdepth)

    passes = []

    def unit_of(column, unit_row):
        column = max(0, column)
        return rtl_units[(unit_row, min(unit_cols - 1, column >> unit_log2))]

    stripe = 0
    while True:
        start = stripe * stripe_height - stripe_offset
        end = start + stripe_height - 1
        if start > height - 1:
            break
        first_row = max(start, 0)
        last_row = min(end, height - 1)
        rows = last_row - first_row + 1
        restorer.set_stripe(start, end)
        unit_row = min(unit_rows - 1, (first_row + stripe_offset) >> unit_log2)
        cuts = slice_cuts(rng, width, args.narrow if stripe == 0 else 0, args.edge_offset)
        bounds = cuts + [width + 3]

        for k in range(len(cuts)):
            a_k = bounds[k]
            count = bounds[k + 1] - a_k
            events = (count + 1) // 2

            def sample(x, n):
                if n < -3:
                    return garbage()
                return restorer.get_source_sample(x, first_row + n)

            for p in range(rows + 5):
                n = p - 2
                o = n - 3
                if k == 0:
                    context = [garbage() for _ in range(6)]
                else:
                    context = [sample(a_k - 6 + c, n) for c in range(6)]
                if p == rows + 4:
                    context = [garbage() for _ in range(6)]
                pass_events = []
                passes.append(({
                    "pass_start": 1, "pass_dup": int(p == 0), "pass_copy": int(p == rows + 4),
                    "pass_output": int(p >= 5), "out_row_odd": (first_row + o) & 1,
                    "left_edge": int(k == 0),
                    "ctx_pixels": sum(v << (10 * c) for c, v in enumerate(context)),
                }, pass_events))
                for j in range(events):
                    pixels = 0
                    for t in range(7):
                        for lane in range(2):
                            x = a_k + 2 * j + lane
                            v = sample(x, n - 6 + t) if x < bounds[k + 1] else garbage()
                            pixels |= v << ((2 * t + lane) * 10)
                    lane1 = int(a_k + 2 * j + 1 < bounds[k + 1])
                    is_sgr = 0
                    sgr_set = 0
                    xqd = 0
                    mask = 0
                    outs = [0, 0]
                    for lane in range(2):
                        column = a_k + 2 * j - 3 + lane
                        unit = unit_of(column, unit_row)
                        is_sgr |= int(unit.kind == "sgr") << lane
                        sgr_set |= unit.set << (4 * lane)
                        xqd |= ((unit.xqd[0] & 0xFF) | ((unit.xqd[1] & 0xFF) << 8)) << (16 * lane)
                        live = lane == 0 or lane1
                        if p >= 5 and live and 0 <= column < width:
                            if units[(unit_row, min(unit_cols - 1, column >> unit_log2))].kind == "sgr":
                                mask |= 1 << lane
                                outs[lane] = expected_plane[first_row + o][column]
                    pass_events.append({
                        "ev_valid": 1, "ev_index": j, "ev_last": int(j == events - 1),
                        "ev_pixels": pixels, "ev_lane_valid": 1 | (lane1 << 1),
                        "ev_is_sgr": is_sgr, "ev_set": sgr_set, "ev_xqd": xqd,
                        "output_due": int(p >= 5),
                    })
                    if p >= 5:
                        pass_events[-1]["expect"] = mask | (outs[0] << 2) | (outs[1] << 12)
        stripe += 1

    cycles = layout(rng, passes, args.mode)
    for _ in range(args.latency + 4):
        cycles.append({})
    expected = [c["expect"] for c in cycles if "expect" in c]

    # Reset in the middle of pass N of a first run, then the whole case again. Outputs that
    # are not out before the reset are lost.
    if args.reset_at_pass:
        head = args.reset_at_pass
        first_run = layout(rng, passes[:head + 6], args.mode)
        events_before = sum(len(events) for _, events in passes[:head])
        events_before += len(passes[head][1]) // 2
        event_cycles = [i for i, c in enumerate(first_run) if c.get("ev_valid")]
        cut = event_cycles[events_before]
        first_run = first_run[:cut]
        kept = [c["expect"] for i, c in enumerate(first_run)
                if "expect" in c and i + args.latency < cut]
        cycles = first_run + [{"reset": 1} for _ in range(4)] + cycles
        expected = kept + expected

    os.makedirs(args.out, exist_ok=True)
    width_bits = pack({})[1]
    digits = (width_bits + 3) // 4
    with open(os.path.join(args.out, "stim.mem"), "w") as f:
        for values in cycles:
            f.write(f"{pack(values)[0]:0{digits}x}\n")
    with open(os.path.join(args.out, "expect.mem"), "w") as f:
        for word in expected:
            f.write(f"{word:06x}\n")
    with open(os.path.join(args.out, "size.mem"), "w") as f:
        f.write(f"{len(cycles):08x}\n{len(expected):08x}\n{bitdepth == 10:08x}\n")
    checked = sum(bin(w & 3).count("1") for w in expected)
    used = sorted({u.set for u in units.values() if u.kind == "sgr"})
    print(f"{args.out}: {len(cycles)} cycles, {len(expected)} output events, {checked} pixels checked,"
          f" self-guided sets {used}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", type=int, required=True, help="SGR_LATENCY of the package")
    parser.add_argument("--bitdepth", type=int, default=10, choices=[8, 10])
    parser.add_argument("--width", type=int, default=200)
    parser.add_argument("--height", type=int, default=60)
    parser.add_argument("--edge-offset", type=int, default=None, help="slice cuts at 32 m + this")
    parser.add_argument("--sets", default="0,3,9,10,13,14,15")
    parser.add_argument("--mode", default="tight", choices=["tight", "gaps", "early"])
    parser.add_argument("--reset-at-pass", type=int, default=0,
                        help="reset in the middle of this pass of a first run, then run the case")
    parser.add_argument("--every-set", action="store_true", help="self-guided units on every set in turn")
    parser.add_argument("--narrow", type=int, nargs="?", const=4, default=0,
                        help="a slice of this many columns (4 unless given)")
    parser.add_argument("--corrupt", action="store_true", help="tell the RTL a wrong set in one unit")
    build(parser.parse_args())


if __name__ == "__main__":
    main()
