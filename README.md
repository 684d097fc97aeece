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

![Routed layout of run R9, streamed to GDS](runs/r9/routed_layout.png)

Routed layout of run R9 (frozen RTL, commit 0fe33f3; flow of commit
fe3b0a4), drawn from its GDS: the ten memories (empty cells in the stream,
as their models have no layout) are the pale blocks, the row buffers in a
band under the notch, the context store at the north edge and the two A/B
stores in the southeast corner; the notch left to the CDEF engine is the
northeast quarter.

## Targets and results

The design is **not signed off**. Run R9 took the frozen RTL from an empty
build folder through every stage to a routed GDS, and `signoff run
signoff/srlr.toml --record` ran in full on it, in both modes at every corner:
its verdict is SIGNOFF FAIL, and each failing check is listed with its cause
in `signoff/pending` and below. R10, the first `make signoff` as one command
from a clean checkout, carries the fixes for these classes but did not finish
in its session, so R9's sign-off figures are still the latest. Figures name the
run and the commit that made them; run records are in `runs/` (R9 in its
record "R9: the first routed layout and the first full sign-off", R10 in "R10:
the closure run"), and the sign-off figures are in `runs/signoff.csv`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS with OCV, func | 943 ps, no setup violation | WNS -73.7 ps, 147 of 43,807 endpoints, TNS -1.702 ns, inside the self-guided box sums | R9 sign-off, fe3b0a4 | open |
| hold at every corner, func and shift | no violation | -3.7 ps at FF, 15 endpoints (scan shift and functional paths into the self-guided unit); SS and TT met | R9 sign-off, fe3b0a4 | open |
| window-advance loop | one cycle, no timing exception | +76.5 ps on the extracted layout, no exception in either SDC | R9 loop check, fe3b0a4 | met |
| fabric clock | 2.5 ns | +399.8 ps setup at SS, hold met at every corner | R9 final stage, fe3b0a4 | met |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 0 of 165 `clk` port registers outside 47.2 ps of the mean at SS and FF; `clk` skew 94.3 ps at SS, 69.9 ps at FF | R9 clock report on the extracted layout, fe3b0a4 | met in the own report |
| slew | Liberty's and the SDC's limits | 371 pins over 320 ps at SS (worst 482.5 ps), 26 at TT, 11 at FF; 290 of them on x1 scan flip-flops' outputs, which the flow now repairs with margin | R9 sign-off, fe3b0a4 | open |
| slice cycles, 2:1, 64 rows, 128 columns | at most 4,900 | 4,659 | bench `workload`, d32f847 | met |
| 4K120 4:2:0 frame | at most 8.83 M cycles | 7.36 M at 2:1, 7.88 M at 1:1 | bench `workload`, `sustained_1to1`, d32f847 | met |
| input port to row buffers | at most 12 cycles | 12 cycles for all 252 measured pairs | latency test, R9 session, fe3b0a4 | met, no margin |
| bit-exact restoration | every pixel | all 12 bench runs pass | R9 sign-off (bench), fe3b0a4 | met |
| gate-level simulation | every run from random and all-ones starts | passes on the synthesized and on the final netlist (24 items) | R9 sign-off (gatesim), fe3b0a4 | met |
| equivalence | final netlist equal to the synthesized one | proved (6 items) | R9 sign-off (equiv), fe3b0a4 | met |
| final netlist against the RTL | proved, or simulated where the proof is incomplete | R9: 5,737 RTL registers without partner (synthesis had merged array words into wide registers). With arrays mapped word by word: passes on R10's synthesized netlist, 7 of 7 items, 71 of 67,949 points on random cycles | R9 sign-off (rtl), fe3b0a4; rtl check on R10's synthesized netlist, 5c3ccc5 | open until it passes on a final netlist |
| coverage | 90% lines and branches | passes (3 items) | R9 sign-off (coverage), fe3b0a4 | met |
| mutants | 26 of 30, 14 of 20 in control logic | passes; survivors listed in the run records | R9 sign-off (mutants), fe3b0a4 | met |
| scan | 17 chains, one clock each, none ending on a synchronizer | all 17 flush on the final database (1,301 to 1,303 flops on `clk`, 775 on `hclk`); the broken-chain case fails as it must | R9 scan flush test, fe3b0a4 | met |
| size | about 50,000 cells (Croaker-SRLR requirements' estimate); about 155,000 cells (plan corrected in the specification's sizing section) | 154,686 synthesized, 164,910 standard cells routed (R9); 156,305 synthesized (R10) | R9, fe3b0a4; R10 synthesis, 5c3ccc5 | three times the estimate, at the corrected plan |
| utilization | 54% of the L to start | 58.6% placed, 61.1% routed (fillers left out) | R9, fe3b0a4 | met |
| outline | L, about 1.5:1, northeast quarter notched | 289.98 x 193.32 um box, L of 42,044.2 um2 | R9, fe3b0a4 | frozen |
| SLVT share | at most 25% of cells | 16.0% routed | R9, fe3b0a4 | met |
| global routing | no overflow | 0 overflows | R9, fe3b0a4 | met |
| detailed routing | no violation | R9: 52 router violations after its bound at pass 4, 40 at the notch's inner corner (sign-off's routing check: 46). The bound is gone; run on in an ECO trial, the router took R9's database to 0 violations in 7 passes | R9, fe3b0a4; ECO trial on R9's database, 44bfed3 | open |
| LVS | every pin on its net | 6 shorts, the router's shorts at the notch corner and elsewhere | R9 sign-off (lvs), fe3b0a4 | open |
| DRC | clean | 3 markers of 2 judged rules (M5 and V4 spacing) at the notch corner, on 116 of 580 windows | R9 sign-off (drc), fe3b0a4 | open |
| antennas | clean | the kit states no antenna rules (N/A); the flow's checks found none | R9, fe3b0a4 | nothing to judge |
| static IR drop | at most 3% per rail | VDD 19.3 mV (2.76%), VSS 18.5 mV (2.64%) worst | R9 sign-off (ir), fe3b0a4 | met, little margin |
| power | measured on a workload | 135 mW on the sign-off's simulated workload at 943 ps (memories by their Liberty only) | R9 sign-off (power, ir), fe3b0a4 | measured |

## RTL freeze

The RTL is frozen at commit 0fe33f3. Its last two changes each came from a
run: gate-level simulation from a random start read `IRQ_STATUS` = 0x3 after
reset (commit 79f57cb drops the first status word after `hresetn`), and R7's
clock-tree stage could not close the path from `dst_ready` through the output
credit adders (commit 0fe33f3 returns the credit from a registered copy of the
handshake). From here on an RTL change needs a reason from a report, a review
or a failing test. The changes since the freeze, each with its reason:

| commit | change | reason |
|---|---|---|
| 9b655f8 | The self-guided clock gate follows the unit's work: the slice control passes the unit only the starts and events of slices that use it, and the enable runs from the first pass of such a slice until 28 cycles after its last launch, the unit's drain. The 1,023-cycle hold is removed. | A failing run: with the enable following only self-guided slices, the bench run `frame_edges` with `hresetn` returned a wrong first beat in the frame after the reset (107 for 108 at clock cycle 35504). The unit takes its pass starts and column events from the ungated pass stream; while its clock still ran it took the start of a pass with no self-guided unit, and later the first event of a pass whose start it never saw. |
| 486f786 | The output FIFO forms both next counts ahead of `dst_ready`, which only selects between them. | R9's setup repair stalled at -60.9 ps on `u_out_port.fifo_count`, whose adder lay behind the late `dst_ready` input. |
| 768fafd | The input port's write queue holds each word's offset in the lower-row area; the base is added at its output. | The rtl check on the synthesized netlist found `u_ctx_store.ram_addr[7:6]` different from the RTL: the queue's two top address bits are always 1, synthesis removed them, and the RTL's copies start unknown. |
| 8c89b0a | An abort between a pass's load and its first launch sets the window's source to none and clears the self-guided unit's wait for the pass's first event and its pass queue; a pass start clears the context result left under its tag. | A failing run: `small +error=2` aborted a stripe while its first pass waited for pixels, and the clean run after it raised a stream error and returned no beat until the watchdog. The window had taken three beats of the next row after the drain, and the unit queued the next pass start behind the aborted one. |
| 01f0fa5 | A FRAME_FIRST header claims a pending COMMIT one cycle after the parameter port accepts it: the core copies the shadow set into a taken set and acknowledges, and the taken set goes into use when that header's slice starts. 369 flip-flops more. | A failing run: with `+take_check`, `commit` read PENDING still set 29.9 ns and 27.9 ns after two FRAME_FIRST headers and `sgr_edges +then=clock_stop` 29.7 ns after one, against the interface's 25 ns, because the core took the set only when its header engine took the header, up to 8.4 us after the port. |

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
then the flow through placement and its repair, with the
project's floorplan, Vt and loop checks, their bad-input cases,
`signoff run --early` on that database, and the scan flush of every chain of
that database. CI runs `.ci/run`, which installs what the tests use and calls
`make test`.

The flow stages are `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco` and `final` (fill, database, DEF, netlist, SPEF
and GDS). The `eco` stage repairs slew, setup at SS and hold at FF on the
routed database's extracted parasitics and routes the changed nets again,
incrementally. Each stage keeps its database under
`build/srlr/<stage>/` and is rebuilt when the content of its inputs changes,
comments included, so an edit of a stage's script redoes that stage and every
stage after it. `scripts/drc_summary.py` sums up the router's violation
report by type, layer and area. `make views` writes the hand-off views
(GDS, LEF clipped to the L, Liberty at SS and FF, netlists with and without
supply pins, SPEF, one SDC per mode) into `build/srlr/views/` with a manifest
of the database and commit they came from, and reads each one back; they are
built, never committed. `doc/integration.rst` says what the SoC must provide
and may rely on.

The reference model is handed over with the block. `make model-check` runs
it on the input streams of every committed case (`regs.hex`, `lrp.hex` and
`cdef.hex`) and compares the `dst_` stream that it computes with the case's
`dst.hex` beat by beat. It fails on any difference and prints the first
twelve. To run the model on a stream of your own, put the three input files,
in the format of the specification's "Case files", into one folder and run

    python3 model/run_streams.py FOLDER --out FOLDER/expected_dst.hex

Add `--expect CAPTURE.hex` to compare with the `dst_` stream captured from
your own simulation, or run
`make model-check MODEL_CASES=FOLDER MODEL_EXPECT=CAPTURE.hex`. The streams
must hold whole frames, each opened by a FRAME_FIRST header and configured by
its own COMMIT, with no stream error or reset inside. The model needs nothing
beyond the standard library of Python 3.11.

`make signoff` rebuilds the level from a clean checkout to GDS, then runs the
project's own checks (scan flush of every chain and its broken-chain case, the
four-state reset simulation, the latency test, floorplan and scan targets,
utilization over the L at placement, SLVT share, the one-cycle window-advance
loop on the extracted layout, the clock report of each corner, the views),
`signoff run signoff/srlr.toml --record` and the power report at the workload
and at idle (`make power`). It takes hours and runs outside CI.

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
| `scripts/` | the project's own checks, `make signoff` and the table of cells by unit |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, release notes, design review record |
| `runs/` | run table, run records, layout pictures and report excerpts |

## State

Closed: the specification and interface, the reference model and its cases,
the full RTL with every design-review fix, the testbench with all twelve runs
passing (the self-guided clock-stop run among them), coverage and mutants
above their bars, gate-level simulation of R9's synthesized and final
netlists, equivalence of the final netlist to the synthesized one, the
latency test, the scan flush test, the constraints for both modes and their
sign-off checks (sdc, constrained, exceptions, clocks, corners, parasitics),
global routing without overflow, the power grid (grid, IR drop) and the GDS
stream. Since R9 the RTL changed five times, each for a failing run (see
"RTL freeze"): the self-guided clock gate now follows the unit's work, which
closes the clock-stop defect, and the bench's COMMIT take check and abort
before a pass's first launch now pass and are in the sign-off runs.

R10, the first `make signoff` as one command from a clean checkout (commit
5c3ccc5), carries the RTL changes and the flow's fixes drawn from R9's
reports: register arrays mapped word by word in synthesis, the notch
corner's keep-out band, slew repair with margin at global routing, the
detailed router without a bound, and the ECO stage on the extracted layout.
Its synthesis, floorplan, placement and clock trees ran (setup met after the
trees, WNS +0.1 ps at the end of their repair), global routing had no
overflow, and its detailed router had finished its first pass (52,694
violations, against R9's 50,545) when its session ended; the ECO stage, the final
stage, the project's scripts and the sign-off did not run. The rtl check
passes on its synthesized netlist. CI passes (`.ci/run` on a clean clone of
ff3aeb6 with an empty HOME, 10 of 10 steps, 54 minutes beside a layout run).

Open, each with its figure and cause in `signoff/pending`:

- Setup: R9's sign-off missed by 73.7 ps at SS on 147 endpoints in the
  self-guided box sums; R10 ended its global-route repairs at -139.7 ps
  there (-366.1 before repair), worse than R9's -63.7. Whether the word-wise
  array mapping, the notch corner's track reservation or the slew buffering
  with margin is the cause is not yet separated. Hold at FF missed by 3.7 ps
  in R9.
- Slew, LVS, routing and DRC: R9's figures (371 pins; 6 shorts; 46
  violations; 3 markers) stand until a run reaches sign-off with the
  unbounded router, the corner band and the ECO stage.
- The ECO stage repairs setup by Vt swaps only since a trial on R9's
  database, whose rerouted nets took long detours (-31.9 to -308.4 ps); the
  new version's routing has not been run to the end.
- The rtl check has passed on a synthesized netlist only.
- One COMMIT case found by reasoning and the crossing's unit test and
  reached by no bench run: when two FRAME_FIRST headers wait in the
  parameter FIFO and the second claims a new COMMIT, PENDING stays set until
  the first one's frame starts, up to about 8 us, against the interface's
  25 ns. Each frame still gets its own set.
- Hand-off views and power are built by make and were last built from R9's
  final database, where the views check fails on an M2 via enclosure 5 nm
  inside the notch (one of R9's router leftovers). Release 1.0 has not been
  made.
- The clock-tree builder's 2,089 dummy loads are not needed for balance (a
  trial without them gave 59.1 ps of skew against 62.7 ps); the tree is
  still built with them.
