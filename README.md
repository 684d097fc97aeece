# Croaker-SRLR

Croaker-SRLR is the AV1 super-resolution upscaler and loop-restoration filter
of a 4K television SoC, hardened flat on ASAP7 at 1.06 GHz. It takes CDEF
output in slices one restoration stripe high and 64 source columns wide,
upscales it with the normative 8-tap filter, applies the Wiener or
self-guided restoration of each restoration unit, and returns the restored
pixels two a clock, bit-exact to the AV1 specification for 8- and 10-bit
video. The block has an L-shaped outline with its northeast quarter left to
the CDEF engine, ten memories, two clock domains (`clk` for the core, `hclk`
for the AHB-Lite registers) and full scan.

![Placement of run R6, cells coloured by unit](runs/r6/placement.png)

Placement of run R6 (commit 92d32a8): self-guided filter red, upscaler green,
Wiener filters blue, row-buffer logic orange, output port purple, control
cyan, memories light grey; the notch for the CDEF engine is the dark
northeast quarter.

## Targets and results

The design is **not signed off**. It is placed but has no clock tree and no
routing yet, so the full `signoff run signoff/srlr.toml` has not been run.
Figures below name the run and the commit that made them; run records are in
`runs/`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS with OCV, placed | 943 ps, WNS within 5% (-47 ps) before the clock tree | WNS -20.9 ps, TNS -0.093 ns (ideal clocks) | R6, 92d32a8 | met for placement; sign-off slack not run |
| window-advance loop | one cycle, no timing exception | +163.4 ps placed, no exception in either SDC | R6, 92d32a8 | met |
| fabric clock | 2.5 ns | +619.1 ps placed | R6, 92d32a8 | met for placement |
| hold at FF | no violation | not timed (no clock tree) | -- | open |
| slice cycles, 2:1, 64 rows, 128 columns | at most 4,900 | 4,659 | bench `workload`, 7937f35 | met |
| 4K120 4:2:0 frame | at most 8.83 M cycles | 7.36 M at 2:1, 7.88 M at 1:1 | bench `workload`, `sustained_1to1`, 7937f35 | met |
| input port to row buffers | at most 12 cycles | 12 cycles | RTL depth check and assertion | met |
| bit-exact restoration | every pixel | all 12 bench runs pass | `signoff --only design,bench`, 7937f35 | met |
| coverage | 90% lines and branches | 98.1% lines, 96.5% branches | `signoff --only coverage`, 7937f35 | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 14 of 20 | `signoff --only mutants`, 7937f35 | met at the bar; survivors listed in the run records |
| size | about 50,000 cells | 154,632 cells | R6 synthesis, 92d32a8 | missed |
| starting utilization | 54% of the L | 53.4% synthesized, 57.9% placed | R6, 92d32a8 | met |
| outline | L, about 1.5:1, northeast quarter notched | 289.98 x 193.32 um box, L of 42,044 um2 | R6, 92d32a8 | set from synthesis, not frozen |
| SLVT share | at most 25% of cells | 12.7% placed | R6, 92d32a8 | met |
| static IR drop | at most 3% per rail | not measured | -- | open |
| DRC, LVS, antennas, routing | clean | not run | -- | open |

## Building and testing

The test command is

    make test

It runs the reference model's unit tests, checks that the committed test
cases match their generator, runs the unit testbenches, the four-state reset
simulation and `signoff run signoff/srlr.toml --only lock,design,bench,coverage,mutants`,
and then the flow through global placement, legalized without repair, with
the project's floorplan, Vt and loop checks, their bad-input cases and
`signoff run --early` on that database. CI runs
`.ci/run`, which installs what the tests use and calls `make test`.

The flow stages are `make synth`, `make floorplan`, `make global-place` and
`make place`. Each stage keeps its database under `build/srlr/<stage>/` and is
rebuilt when the content of its inputs changes.

Required tools, all installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts (read where it lies, never copied), and the `signoff`
command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts
as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `srlr_top` is the top |
| `tb/` | top-level self-checking testbench, memory models, bench pending list |
| `model/` | Python reference model of the AV1 processes and of the block's streams, and the case generator |
| `tests/` | generated cases, model unit tests, unit testbenches, reset and flow check tests |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis, floorplan, pin, power-grid, scan and placement stages |
| `scripts/` | the project's own checks of the placed design |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review record |
| `runs/` | run table, run records, layout pictures and report excerpts |

## State

Closed: the specification and interface, the reference model and its cases,
the full RTL with every design-review fix, the testbench with all twelve runs
passing, coverage and mutants, the constraints for both modes, and the flow
through placement with timing inside the placement bound.

Open, each with its figure in `signoff/pending`:

- The block synthesizes to 154,632 cells against the planned 50,000. The
  self-guided unit alone is about 82,800 cells (ten A/B pipelines and the box
  sums). LANES = 2 is the smallest setting that meets the 4,900-cycle slice
  budget, so the count is recorded rather than cut.
- The self-guided unit returns wrong pixels when its clock stops between
  passes. Its clock gate is held on through every pass and for 1,023 cycles
  after, which keeps the results right and saves power only when the block
  idles.
- The worst placed path runs from `dst_ready` into the output credit counter
  (-20.9 ps); registering `dst_ready` is the planned fix.
- Clock trees, hold, the shift mode, routing, GDS, IR drop, DRC and LVS, and
  the full sign-off run are the next milestone. The outline is not frozen
  yet, because the RTL is not frozen.
- CI runs the flow through global placement only (about 35 minutes); setup
  repair at this size takes another 25 minutes and runs in `make place`.
