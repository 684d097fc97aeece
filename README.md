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

![Clock-tree database of run R8, cells coloured by unit](runs/r8/clock_tree.png)

Clock-tree database of run R8 (frozen RTL, commit 0fe33f3): self-guided
filter red, upscaler green, Wiener filters blue, row-buffer logic orange,
output port purple, control cyan, memories light grey, and clock, hold and
scan-enable buffers dark grey; the notch for the CDEF engine is the northeast
quarter.

## Targets and results

The design is **not signed off**, and the full `signoff run
signoff/srlr.toml` has not yet run on a routed layout. Run R7 took the RTL
before the freeze through clock trees and global routing, and its detailed
routing was stopped after three passes with 4,730 violations left. Run R8 took the frozen RTL through
the clock trees. Figures below name the run and the commit that made them;
run records are in `runs/`.

The RTL is frozen at commit 0fe33f3. R7 ran the RTL of the commit before the
last RTL change (79f57cb), whose only difference is the output credit return
that R7's worst path called for. R8 runs the frozen RTL and reached the clock
tree in this milestone.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS with OCV | 943 ps, no setup violation | WNS -29.0 ps, TNS -0.116 ns after the clock tree (placement parasitics) | R8, 563af10 | open |
| setup on routes | no violation | -368.8 ps on R7's global routes, before the flow had repair there | R7, 79f57cb | open; repair on global routes added in b1fb255, not yet run |
| hold at FF | no violation | +7.2 ps after the clock tree, 1,840 hold buffers | R8, 563af10 | met before routing |
| window-advance loop | one cycle, no timing exception | +135.2 ps placed, no exception in either SDC | R8, 563af10 | met at placement |
| fabric clock | 2.5 ns | +431.0 ps after the clock tree | R8, 563af10 | met before routing |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 0 of 165 outside 47.2 ps at SS and FF; `clk` skew 62.7 ps at SS | R8 clock report, 563af10 | met in the own report; sign-off check not run |
| slice cycles, 2:1, 64 rows, 128 columns | at most 4,900 | 4,659 | bench `workload`, d32f847 | met |
| 4K120 4:2:0 frame | at most 8.83 M cycles | 7.36 M at 2:1, 7.88 M at 1:1 | bench `workload`, `sustained_1to1`, d32f847 | met |
| input port to row buffers | at most 12 cycles | 12 cycles for all 252 measured pairs | latency test, d32f847 | met, no margin |
| bit-exact restoration | every pixel | all 12 bench runs pass | `signoff --only design,bench`, d32f847 | met |
| gate-level simulation | every run from random and all-ones starts | all 12 runs pass on the synthesized netlist from three random starts and from all ones (48 runs); before commit 79f57cb they failed from a random start (`IRQ_STATUS` 0x3 after reset) | `signoff --only gatesim` on R8's synthesis, 55fbef1 | met for the synthesized netlist; the final netlist is not simulated yet |
| coverage | 90% lines and branches | 98.9% lines, 97.8% branches | `signoff --only coverage`, d32f847 | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 14 of 20 | `signoff --only mutants`, d32f847 | met; survivors listed in the run records |
| scan | 17 chains, one clock each, none ending on a synchronizer | all 17 flush (1,301 to 1,303 flops on `clk`, 775 on `hclk`) | scan flush test on R8's clock-tree database, 563af10 | met |
| size | about 50,000 cells | 154,686 cells | R8 synthesis, 563af10 | missed |
| utilization at placement | 54% of the L to start | 58.6% placed | R8, 563af10 | met |
| outline | L, about 1.5:1, northeast quarter notched | 289.98 x 193.32 um box, L of 42,044.2 um2 | R8, 563af10 | frozen |
| SLVT share | at most 25% of cells | 12.7% placed | R8, 563af10 | met |
| global routing | no overflow | 111 overflows (109 on M6) | R7, 79f57cb | open |
| static IR drop | at most 3% per rail | not measured | -- | open |
| detailed routing | no violation | 4,730 router violations when stopped in the fourth pass | R7, 79f57cb | open |
| DRC, LVS, antennas | clean | not run | -- | open |

## RTL freeze

The RTL is frozen at commit 0fe33f3. Its last two changes each came from a
run: gate-level simulation from a random start read `IRQ_STATUS` = 0x3 after
reset (commit 79f57cb drops the first status word after `hresetn`), and R7's
clock-tree stage could not close the path from `dst_ready` through the output
credit adders (commit 0fe33f3 returns the credit from a registered copy of the
handshake). From here on an RTL change needs a reason from a report, a review
or a failing test.

Closure starts from this outline (R8, commit 563af10, at placement):

| item | value |
|---|---|
| bounding box | 289.98 x 193.32 um |
| L-shaped area (box less the northeast quarter) | 42,044.2 um2 |
| utilization over the L | 58.6% |
| notch | 144.99 x 96.66 um, with a routing obstruction on every metal |

## Building and testing

The test command is

    make test

It runs the reference model's unit tests, checks that the committed test
cases match their generator, runs the unit testbenches, the four-state reset
simulation, the input-to-row-buffer latency test and
`signoff run signoff/srlr.toml --only lock,design,bench,coverage,mutants`,
then the flow through global placement, legalized without repair, with the
project's floorplan, Vt and loop checks, their bad-input cases,
`signoff run --early` on that database, and the scan flush of every chain of
that database. CI runs `.ci/run`, which installs what the tests use and calls
`make test`.

The flow stages are `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route` and `final` (fill, database, DEF, netlist, SPEF and
GDS). Each stage keeps its database under `build/srlr/<stage>/` and is rebuilt
when the content of its inputs changes. `make views` writes the hand-off views
(LEF clipped to the L, Liberty at SS and FF, netlists, SPEF, one SDC per
mode) into `build/srlr/views/`; they are built, never committed.

`make signoff` rebuilds the level from a clean checkout to GDS, then runs the
project's own checks (scan flush of every chain and its broken-chain case, the
four-state reset simulation, the latency test, floorplan and scan targets,
utilization over the L at placement, SLVT share, the one-cycle window-advance
loop on the extracted layout, the clock report of each corner, the views) and
`signoff run signoff/srlr.toml`. It takes hours and runs outside CI.

Required tools, all installed on the build machine: Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts (read where it lies, never copied), and the
`signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
from it counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `srlr_top` is the top |
| `tb/` | top-level self-checking testbench and memory models |
| `model/` | Python reference model of the AV1 processes and of the block's streams, and the case generator |
| `tests/` | generated cases, model unit tests, unit testbenches, reset, latency and scan flush tests, flow check tests |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis, floorplan, pin, power-grid, scan, placement, clock-tree, routing, final and view stages |
| `scripts/` | the project's own checks and `make signoff` |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review record |
| `runs/` | run table, run records, layout pictures and report excerpts |

## State

Closed: the specification and interface, the reference model and its cases,
the full RTL with every design-review fix and the two changes that this
milestone's runs called for, the RTL freeze, the testbench with all twelve
runs passing, coverage and mutants above their bars, the latency test, the
scan flush test and the constraints for both modes. The flow has a stage for
every step from synthesis to GDS, the hand-off view targets and `make
signoff`, but the stages after detailed routing and `make signoff` as a
whole have not yet run on this design.

Open, each with its figure in `signoff/pending`:

- No full sign-off run has been made on a routed layout. R7's detailed
  routing was stopped after three passes (34,618, 6,931 and 5,514 violations
  at their ends), and R8 has not been routed. The global-routing stage with
  repair (commit b1fb255) and the final stage have not run at all; the GDS
  stream, the layout picture and the view targets have run only on
  development databases.
- Setup: the path from `dst_ready` through the output FIFO's read enable into
  `u_out_port.fifo_count` misses by 29.0 ps after the tree in R8. R7's global
  routes read -368.8 ps before any repair there.
- Global routing of R7 left 111 overflows under the row-buffer memories.
- The block synthesizes to 154,686 cells against the planned 50,000. The
  self-guided unit alone is about 82,800 cells (ten A/B pipelines and the box
  sums). LANES = 2 is the smallest setting that meets the 4,900-cycle slice
  budget, so the count is recorded rather than cut.
- The self-guided unit returns wrong pixels when its clock stops between
  passes. Its clock gate is held on through every pass and for 1,023 cycles
  after, which keeps the results right and saves power only when the block
  idles.
- The loop check has not yet read extracted parasitics. (The clock report
  was seen to fail on R8's placed database, which has no clock tree: skew
  55.6 ns at SS and port registers up to 31 ns from the mean.)
- The clock-tree builder adds about 1,950 dummy loads to balance leaf loads.
- CI runs the flow through global placement and the scan flush of that
  database (about an hour in all); the later stages run in `make signoff`.
