#!/usr/bin/env python3
"""Copies rtl/ to OUT_DIR with one more register stage between the row-buffer write register and the macros."""

import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

STAGE = """  // extra write stage
  logic [6:0]  late_wr_en;
  logic [5:0]  late_wr_addr;
  logic [63:0] late_wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_wr_en <= '0;
    end else begin
      late_wr_en <= wr_en;
    end
    late_wr_addr <= wr_addr;
    late_wr_data <= wr_data;
  end

  logic [63:0] rd_data [7];
"""

EDITS = [
    ("  logic [63:0] rd_data [7];\n", STAGE),
    (".wr_en   (wr_en[b]),", ".wr_en   (late_wr_en[b]),"),
    (".wr_addr (wr_addr),", ".wr_addr (late_wr_addr),"),
    (".wr_data (wr_data),", ".wr_data (late_wr_data),"),
]


def main(out):
    source = os.path.join(ROOT, "rtl")
    if os.path.abspath(out) == source:
        sys.exit("refusing to write into rtl/")
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(source, out)

    path = os.path.join(out, "srlr_rowbuf.sv")
    with open(path) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"srlr_rowbuf.sv no longer holds exactly one '{old.strip()}'")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: write enable, address and data registered once more before the macros")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: add_write_stage.py OUT_DIR")
    main(sys.argv[1])
