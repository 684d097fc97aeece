#!/usr/bin/env python3
"""Writes the latency test's frame: 32 x 16 at 1:1 and 10 bits, every source pixel a distinct value."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import gen_cases  # noqa: E402
from model import srlr_model as srlr  # noqa: E402


def pixel_value(index):
    # An odd multiplier permutes the 1,024 codes, so values repeat only after 1,024 pixels.
    return (index * 389 + 77) % 1024


def main(folder):
    frame = gen_cases.frame(32, 16, 8, 10, 6, 201, {srlr.PLANE_LUMA: [["w"]]})
    streams, _ = srlr.frame_streams(frame, 0)

    # distinct pixels, one slice
    beats = len(streams.cdef)
    if 2 * beats > 1024:
        sys.exit(f"{beats} beats hold more pixels than there are 10-bit values")
    if sum(eos for eos, _, _ in streams.cdef) != 1:
        sys.exit("the latency frame must be a single slice")
    cdef = []
    for index, (eos, eol, _) in enumerate(streams.cdef):
        data = pixel_value(2 * index) | (pixel_value(2 * index + 1) << 10)
        cdef.append((eos << 21) | (eol << 20) | data)

    # The output pixels no longer follow from the model, so only the beat flags are kept.
    dst = [(eos << 23) | (eol << 22) | (keep << 20) for eos, eol, keep, _ in streams.dst]

    os.makedirs(folder, exist_ok=True)
    generator = "tests/latency/make_case.py"
    gen_cases.write_hex(os.path.join(folder, "regs.hex"),
                        [(f << 44) | (addr << 32) | data for f, addr, data in streams.regs], 13, generator)
    gen_cases.write_hex(os.path.join(folder, "lrp.hex"), streams.lrp, 16, generator)
    gen_cases.write_hex(os.path.join(folder, "cdef.hex"), cdef, 6, generator)
    gen_cases.write_hex(os.path.join(folder, "dst.hex"), dst, 6, generator)
    print(f"latency case: {len(streams.regs)} register writes, {len(streams.lrp)} lrp words, "
          f"{beats} cdef beats, {len(dst)} dst beats")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_case.py OUT_DIR")
    main(sys.argv[1])
