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

![Routed layout of run R14, streamed to GDS](runs/r14/routed_layout.png)

Routed layout of run R14 (RTL of commit 01f0fa5, flow of commit 89ab26c),
drawn from its GDS: the ten memories (empty cells in the stream, as their
models have no layout) are the pale blocks, the row buffers in a band under
the notch, the context store at the north edge and the two A/B stores in the
southeast corner. The notch left to the CDEF engine is the northeast quarter.

## Targets and results

The design is **not signed off**. Run R14 (RTL of commit 01f0fa5, flow of
commit 89ab26c) is the release run: `make signoff RELEASE=1` in a clean
clone, with the stages up to detailed routing kept from run R12, whose build
folder it reused because their inputs had not changed. Its
`signoff run signoff/srlr.toml --record` gave **SIGNOFF FAIL**: 24 checks
passed, and three failed: slack (setup at SS, -49.5 ps on 17 endpoints),
electrical (one pin at 341.8 ps against the 320 ps slew limit at SS) and
goals (die area 56,687 um2 against the 56,060 um2 of the box fixed at RTL
freeze). The release run that followed, `signoff run signoff/srlr.toml --release`, gave **SIGNOFF FAIL** on the same three checks, with 25 passing (its comparison with the recorded figures passed, 23 of 23). Every project check of `make signoff` passed on it. The
figures below name the run and commit that made them; run records are in
`runs/` (R12 to R14 in "R12: the current RTL routed, and the ECO stage
stopped by the router", "R13: the ECO with every signal net routed again"
and "R14: the release run"), and R14's recorded figures are in
`runs/signoff.csv`.

Two runs followed the release. R15 ("R15: the fixed outline, and the router
held at the notch's inner corner", commit f4ec553) built the box fixed at RTL
freeze, 289.98 x 193.32 um (56,058.9 um2, within the die-area goal), from an
empty build folder; its global routes overflowed at the notch's inner corner
and its detailed router stopped there with 190 violations, so it reached no
sign-off. R16 ("R16: ECO rounds on R14's routed database") took R14's routed
database through the new ECO rounds (settings of commit fc2e322). Its second
sign-off (`signoff run --record` in a clean clone of fabbbe1, not a
`make signoff`) gave **SIGNOFF OPEN** with 26 checks passing and only goals
open: setup at SS met at +1.5 ps, hold +4.9 ps at FF, no pin over a limit,
and R14's die area of 56,687 um2 against 56,060.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS with OCV, func | 943 ps, no setup violation | worst setup -49.5 ps at SS (`u_box.ctx_vsq[2][72]` to `ctx_a[99]`), 17 of 44,679 endpoints, TNS -0.188 ns, in R14; +1.5 ps at SS in R16's second sign-off, on R14's database after ECO rounds | R14 sign-off (slack), flow 89ab26c, RTL 01f0fa5; R16's second sign-off (settings of fc2e322) | **open** for the block (met in R16 on R14's outline, not by a `make signoff`) |
| hold at every corner, func and shift | no violation | worst +1.7 ps at FF, +13.7 ps at TT, +24.1 ps at SS, both modes; +4.9 ps at FF in R16 | R14 sign-off (slack), 89ab26c; R16's second sign-off | met, thin at FF |
| window-advance loop | one cycle, no timing exception | +48.0 ps on the extracted layout, no exception in either SDC | R14 loop check, 89ab26c | met |
| fabric clock | 2.5 ns | +473.1 ps setup at SS on the flow's extraction; hold met at every corner | R14 final stage and sign-off (slack), 89ab26c | met |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 0 of 158 `clk` port registers outside 47.2 ps of the mean at SS and FF; `clk` skew 84.7 ps at SS, 61.4 ps at FF | R14 clock report on the extracted layout, 89ab26c | met in the own report |
| slew | Liberty's and the SDC's limits | one pin over at SS in both modes in R14 (`_258340_/A`, 341.8 ps against 320 ps); none in R16, whose ECO round gave that load a buffer of its own; capacitance and fanout met | R14 sign-off (electrical), 89ab26c; R16 sign-off (electrical), d958070 | met in R16 on R14's database; no `make signoff` has run with the fix |
| slice cycles, 2:1, 64 rows, 128 columns | at most 4,900 | 4,659 | R14 sign-off (bench, goals), RTL 01f0fa5 | met |
| 4K120 4:2:0 frame | at most 8.83 M cycles | 7.36 M at 2:1, 7.88 M at 1:1 | R14 sign-off (bench) | met |
| input port to row buffers | at most 12 cycles | 12 cycles for all 252 measured pairs | R14 latency test, 89ab26c | met, no margin |
| bit-exact restoration | every pixel | all 12 bench runs pass, with the COMMIT take check in each | R14 sign-off (bench, 16 of 16) | met |
| gate-level simulation | every run from random and all-ones starts | passes on the synthesized and on the final netlist (24 items) | R14 sign-off (gatesim) | met |
| equivalence | final netlist equal to the synthesized one | proved (6 items) | R14 sign-off (equiv) | met |
| final netlist against the RTL | proved, or simulated where the proof is incomplete | passes (7 items): 22,769 of 22,845 registers' next states proved, 76 of 69,044 compare points rest on 20,000 random cycles with no difference | R14 sign-off (rtl) | met |
| coverage | 90% lines and branches | 98.97% of lines, 98.08% of branches | R14 sign-off (coverage) | met |
| mutants | 85% of all, 70% in control logic | 27 of 30 (90%), 14 of 20 (70%); nine survivors listed in the run's report | R14 sign-off (mutants) | met, control at its bar |
| scan | 17 chains, one clock each, none ending on a synchronizer | all 17 flush on R14's final database (1,328 to 1,331 flops on `clk`, 775 on `hclk`); the broken-chain case fails as it must | R14 scan flush test, 89ab26c | met |
| size | about 50,000 cells (Croaker-SRLR requirements' estimate); about 155,000 cells (plan corrected in the specification's sizing section) | 157,181 synthesized (148,412 without buffers and ties, against the limit of 150,000), 165,763 placed cells at the end | R14 sign-off (size, placement), RTL 01f0fa5 | three times the estimate, at the corrected plan |
| outline | L, about 1.5:1, northeast quarter notched; die area at most 56,060 um2 | 291.6 x 194.4 um box, 56,687 um2, L of 42,515.3 um2 in R14 and R16; R15's floorplan: 289.98 x 193.32 um, 56,058.9 um2, L of 42,044.2 um2 | R14 and R16 sign-off (goals); R15 floorplan stage, f4ec553 | **open**: fixed in the floorplan stage, not yet signed off (R15 stopped in detailed routing) |
| utilization | 54% of the L to start | 58.8% placed; 60.8% at the end (fillers left out) | R14 own checks, 89ab26c | met |
| SLVT share | at most 25% of cells | 15.8% at the end | R14 own check, 89ab26c | met |
| global routing | no overflow | 0 overflows (M2 51.5% used) in R12, kept in R14; on the fixed outline, R15's first routes overflowed by 207 (168 on M6) and 57 gcells stayed over capacity after the stage's repairs, at the notch's inner corner | R12's stage; R15's stage, f4ec553 | met on R14's outline; **open** on the fixed outline |
| detailed routing | no violation | 0 router violations after the route stage and after the ECO's routing; sign-off's routing check passes (0 opens, 0 shorts, 0 rule violations), in R16 too; R15 stopped after 15 passes with 190 violations, 186 at the notch's inner corner | R14 and R16 sign-off (routing); R15 route stage | met on R14's outline; **open** on the fixed outline |
| LVS | every pin on its net | no short or open (7 of 7 items) | R14 sign-off (lvs) | met |
| DRC | clean | no marker of a judged rule on the deck's 120 of 600 windows (84,419 markers in 15 rules that stock blocks break too are not judged) | R14 sign-off (drc) | met |
| antennas | clean | the kit states no antenna rules (N/A); the flow's checks found none | R14 sign-off (antenna), route and ECO stages | nothing to judge |
| static IR drop | at most 3% per rail | VDD 19.4 mV (2.78%), VSS 18.3 mV (2.62%) worst, at the row buffers under the notch | R14 sign-off (ir) | met, little margin |
| power | measured on a workload | 128.6 mW at TT on the sign-off's simulated workload at 943 ps, 67.1 mW of it the memories' Liberty | R14 sign-off (power) | measured (estimate) |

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
and GDS). The `eco` stage runs in rounds (`flow/eco_rounds.sh`): each round
repairs slew, setup at SS and hold at FF on the extracted parasitics of the
routed database before it, routes the nets that it changed again,
incrementally, in a session of its own (`flow/eco_route.tcl`), and extracts
the result; the rounds stop when that extraction has no negative slack and no
pin over a slew, capacitance or fanout limit, or after `ECO_ROUNDS` rounds,
and the stage keeps the best round. A load that stays over the slew limit on
the extraction gets a buffer of its own. Each stage keeps its database under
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
loop on the extracted layout, the clock report of each corner, the views)
beside `signoff run signoff/srlr.toml --record`, and after it the power
report at the workload and at idle (`make power`). `make signoff RELEASE=1`
then runs `signoff run signoff/srlr.toml --release`, which applies the
release bars and fails on any pending item; the signoff command compares a
release with the recorded figures, so it needs a run of its own after the
recording one. The recording run's folder is kept in
`build/srlr/signoff_record/`. It takes hours and runs outside CI.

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
passing (the self-guided clock-stop run, the COMMIT take check and the abort
before a pass's first launch among them), coverage and mutants above their
bars, gate-level simulation of the synthesized and final netlists, the
latency test, the scan flush test, the constraints for both modes and their
sign-off checks (sdc, constrained, exceptions, clocks, corners, parasitics),
global routing without overflow, detailed routing without violation, LVS,
DRC, the final netlist against the RTL (rtl) and against the synthesized one
(equiv), the power grid (grid, IR drop), power and the GDS stream: each of
these passed in R14's sign-off on the current RTL. The project's own checks
passed on R14: scan flush of all 17 chains and the broken-chain case,
four-state reset, latency, floorplan and scan targets, utilization, SLVT
share, the window-advance loop on the extracted layout, the clock report and
the hand-off views (`make views`), read back with their broken-abstract
cases failing as they must.

Open, each with its figure and cause in `signoff/pending` or below:

- Setup at SS: -49.5 ps on 17 endpoints in the release run R14; met at
  +1.5 ps in R16, which took R14's routed database through ECO rounds and a
  third round with a 15 ps margin, since each 5 ps round had lost 9 to 13 ps
  in its routing. No `make signoff` has yet run the present rounds from an
  empty build folder. The worst paths launch 56 to 64 ps after they capture
  inside the self-guided clock tree.
- The die area (`srlr:goals`): the floorplan stage now builds the
  289.98 x 193.32 um box fixed at RTL freeze, but the one run on it, R15,
  stopped in detailed routing with 190 violations at the notch's inner
  corner, where its global routes had overflowed (207 on the first routes);
  R12 had routed the same netlist without overflow in the slightly larger
  box. The cause at the corner is not established (see R15's record), so no
  sign-off has measured the fixed outline.
- One COMMIT case found by reasoning and the crossing's unit test and
  reached by no bench run (`commit_deferred`): when two FRAME_FIRST headers
  wait in the parameter FIFO and the second claims a new COMMIT, PENDING
  stays set until the first one's frame starts, up to about 8 us, against
  the interface's 25 ns. Each frame still gets its own set.
- R14 is not a `make signoff` from an empty build folder: its stages up to
  detailed routing are R12's, which started from one. R16 is no `make
  signoff` at all: its rounds were started by hand on R14's database, and
  its reset, latency and view checks and power report were not run. The
  self-guided and free clock trees are not balanced with each other.

CI runs `.ci/run` on a clean clone with an empty HOME; the last measured run
(commit b558271) passed in 2,572 s (43 minutes), against the 20 minutes that
CI aims at. Most of it is the flow through placement (synthesis, floorplan,
global placement and the placement's repair at 8 threads), which already runs
beside the function checks; it was not shortened further.
