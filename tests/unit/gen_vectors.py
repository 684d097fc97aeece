#!/usr/bin/env python3
"""Writes the unit-test vectors of srlr_upscale_lane and srlr_wiener_v.

The expected pixels come from the reference model (model/av1_lr.py): the lane
vectors through upscale_plane, the vertical Wiener vectors through the Wiener
filter process of _Restorer, fed with source samples chosen so that its
horizontal pass yields the wanted intermediate rows.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import av1_lr  # noqa: E402

WINDOW = 10
OFFSETS = WINDOW - av1_lr.SUPERRES_FILTER_TAPS + 1


# upscaler lane

def lane_expected(pixels, phase, low_bits, bitdepth):
    # With STEP = 16384 output column 4 reads source columns 0 to 7 unclamped.
    step = 1 << av1_lr.SUPERRES_SCALE_BITS
    init_pos = (phase << av1_lr.SUPERRES_EXTRA_BITS) | low_bits
    column, subpel = av1_lr.upscale_position(4, step, init_pos)
    assert column == 3 and subpel == phase
    rows = av1_lr.upscale_plane([pixels], len(pixels), 5, step, init_pos, bitdepth)
    return rows[0][4]


def lane_vector(rng, pixels, phase, bitdepth):
    offset = rng.randrange(OFFSETS)
    top = (1 << bitdepth) - 1
    window = [rng.randint(0, top) for _ in range(WINDOW)]
    window[offset:offset + len(pixels)] = pixels
    word = 0
    for i, value in enumerate(window):
        word |= value << (10 * i)
    expected = lane_expected(pixels, phase, rng.randrange(256), bitdepth)
    return f"{int(bitdepth == 10):x} {phase:02x} {offset:x} {word:025x} {expected:03x}"


def lane_vectors(rng, count):
    lines = []
    for bitdepth in (8, 10):
        top = (1 << bitdepth) - 1
        for phase in range(64):
            coeffs = av1_lr.UPSCALE_FILTER[phase]
            # flat maximum, overshoot above the maximum, undershoot below zero
            lines.append(lane_vector(rng, [top] * 8, phase, bitdepth))
            lines.append(lane_vector(rng, [top if c > 0 else 0 for c in coeffs], phase, bitdepth))
            lines.append(lane_vector(rng, [0 if c > 0 else top for c in coeffs], phase, bitdepth))
            lines.append(lane_vector(rng, [0] * 8, phase, bitdepth))
        for _ in range(count):
            pixels = [rng.randint(0, top) for _ in range(8)]
            lines.append(lane_vector(rng, pixels, rng.randrange(64), bitdepth))
    rng.shuffle(lines)
    return lines


# vertical Wiener filter

class _Intermediate(av1_lr._Restorer):
    """Returns samples that make the horizontal pass of Wiener taps (0, 0, 1) give chosen rows."""

    def __init__(self, values, bitdepth):
        super().__init__(None, None, 0, 0, bitdepth)
        self.samples = {}
        for r, value in enumerate(values):
            centre, rest = divmod(8 * value, 126)
            self.samples[(-1, r - 3)] = rest // 2
            self.samples[(0, r - 3)] = centre
            self.samples[(1, r - 3)] = rest - rest // 2

    def get_source_sample(self, x, y):
        return self.samples.get((x, y), 0)


def wiener_expected(hsums, taps, bitdepth):
    offset = 1 << (bitdepth + 3)
    values = [h - offset for h in hsums]
    restorer = _Intermediate(values, bitdepth)
    unit = av1_lr.Unit(kind="wiener", wv=list(taps), wh=[0, 0, 1])
    frame = [[None]]
    restorer.wiener(unit, 0, 0, 1, 1, frame)
    return frame[0][0]


def wiener_vector(hsums, taps, bitdepth):
    word = 0
    for t, value in enumerate(hsums):
        word |= value << (15 * t)
    tap_word = 0
    for i, value in enumerate(taps):
        tap_word |= (value & 0x7F) << (7 * i)
    expected = wiener_expected(hsums, taps, bitdepth)
    return f"{int(bitdepth == 10):x} {tap_word:06x} {word:027x} {expected:03x}"


def wiener_vectors(rng, count):
    lines = []
    for bitdepth in (8, 10):
        limit = (1 << (bitdepth + 5)) - 1
        legal = [(rng.randint(lo, hi)) for lo, hi in zip(av1_lr.WIENER_TAPS_MIN, av1_lr.WIENER_TAPS_MAX)]
        edge_taps = [
            [0, 0, 0],
            list(av1_lr.WIENER_TAPS_MIN),
            list(av1_lr.WIENER_TAPS_MAX),
            [-64, -64, -64],
            [63, 63, 63],
            [-64, 63, -64],
            legal,
        ]
        for taps in edge_taps:
            lines.append(wiener_vector([limit] * 7, taps, bitdepth))
            lines.append(wiener_vector([0] * 7, taps, bitdepth))
            filt = av1_lr.wiener_coefficient(taps)
            lines.append(wiener_vector([limit if f > 0 else 0 for f in filt], taps, bitdepth))
            lines.append(wiener_vector([0 if f > 0 else limit for f in filt], taps, bitdepth))
        for _ in range(count):
            hsums = [rng.randint(0, limit) for _ in range(7)]
            if rng.random() < 0.5:
                taps = [rng.randint(lo, hi) for lo, hi in zip(av1_lr.WIENER_TAPS_MIN, av1_lr.WIENER_TAPS_MAX)]
            else:
                taps = [rng.randint(-64, 63) for _ in range(3)]
            lines.append(wiener_vector(hsums, taps, bitdepth))
    rng.shuffle(lines)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.outdir, exist_ok=True)
    for name, lines in (("upscale_lane.hex", lane_vectors(rng, args.count)),
                        ("wiener_v.hex", wiener_vectors(rng, args.count))):
        with open(os.path.join(args.outdir, name), "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"{name}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
