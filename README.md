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

![Routed layout of run R17, streamed to GDS](runs/r17/routed_layout.png)

Routed layout of run R17 (RTL of commit 01f0fa5, flow of commit 81f7fe8),
drawn from its GDS: the ten memories (empty cells in the stream, as their
models have no layout) are the pale blocks, the row buffers in a band under
the notch, the context store at the north edge and the two A/B stores in the
southeast corner. The notch left to the CDEF engine is the northeast quarter.

## Targets and results

The block is **signed off at `srlr`** on the outline fixed at RTL freeze.
Run R17 ran `make signoff` in a clean clone of commit 81f7fe8 with an empty
build folder: every stage to GDS with the ECO rounds, the project's own
checks and `signoff run signoff/srlr.toml --record`. Setup, hold, slew,
routing, DRC, LVS, the RTL and every function check passed there, and the
die area measured 56,058.9 um2 against the goal of at most 56,060; its one
failure was the die-area row of `signoff/pending`, which no longer had
anything under it and was removed (commit 64d9a07). `make signoff RELEASE=1`
at commit a7b3167, on R17's build folder, whose stages were all up to date
and did not run again (the commits after 81f7fe8 change only the pending list
and the specification), then gave **SIGNOFF PASS srlr** with 28 checks
passing, the lock compared, and every project check passing.
The release step of the same command, `signoff run signoff/srlr.toml --release`, gave **SIGNOFF PASS srlr** with 29 checks passing (its comparison with the recorded figures among them, 23 of 23); that run is release 1.1 ("Croaker-SRLR release notes"). The figures below name the run and commit that made them; run
records are in `runs/` (R17 in "R17: the fixed outline routed, and `make
signoff` from an empty build folder"), and R17's recorded figures are in
`runs/signoff.csv`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS with OCV, func | 943 ps, no setup violation | worst setup +1.3 ps at SS (`u_sgr_filter.fa_info[56]` to `ctx_r1_above[1][0]`), TNS 0, 89,494 timed endpoints; the flow's extraction after the second ECO round read +1.32 ps | R17 sign-off (slack), flow 81f7fe8, RTL 01f0fa5 | met, no margin |
| hold at every corner, func and shift | no violation | worst +4.9 ps at FF, +10.5 ps at TT, +18.9 ps at SS, both modes | R17 sign-off (slack) | met, thin at FF |
| window-advance loop | one cycle, no timing exception | +95.2 ps on the extracted layout, no exception in either SDC | R17 loop check, 81f7fe8 | met |
| fabric clock | 2.5 ns | +464.4 ps setup at SS on the flow's extraction; hold met at every corner | R17 final stage and sign-off (slack), 81f7fe8 | met |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 0 of 157 `clk` port registers outside 47.2 ps of the mean at SS and FF (sign-off's port skew 27.5 ps); `clk` skew 82.3 ps at SS, 58.3 ps at FF | R17 clock report on the extracted layout (`runs/r17/clock_slow.rpt`, `clock_fast.rpt`), sign-off (clocks) | met |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over a limit at any corner in either mode | R17 sign-off (electrical) | met |
| slice cycles, 2:1, 64 rows, 128 columns | at most 4,900 | 4,659 | R17 sign-off (bench, goals), RTL 01f0fa5 | met |
| 4K120 4:2:0 frame | at most 8.83 M cycles | 7.36 M at 2:1, 7.88 M at 1:1 | R17 sign-off (bench) | met |
| input port to row buffers | at most 12 cycles | 12 cycles for all 252 measured pairs | R17 latency test, 81f7fe8 | met, no margin |
| bit-exact restoration | every pixel | all 12 bench runs pass, with the COMMIT take check in each | R17 sign-off (bench, 16 of 16) | met |
| gate-level simulation | every run from random and all-ones starts | passes on the synthesized and on the final netlist (24 items) | R17 sign-off (gatesim) | met |
| equivalence | final netlist equal to the synthesized one | proved (6 items) | R17 sign-off (equiv) | met |
| final netlist against the RTL | proved, or simulated where the proof is incomplete | passes (7 items); 76 of 69,044 compare points rest on 20,000 random cycles with no difference | R17 sign-off (rtl) | met |
| coverage | 90% lines and branches | 98.97% of lines, 98.08% of branches | R17 sign-off (coverage) | met |
| mutants | 85% of all, 70% in control logic | 27 of 30 (90%, 2 others proved equivalent), 15 of 20 (75%) with the tile_edges case; R17 had 28 of 30 and 14 of 20. The survivors and why no run catches them are in the specification's section "Surviving mutants" | function checks with the bench of 7b1ab3c, RTL 01f0fa5 (run record "Function checks"); R17 sign-off (mutants) | met |
| scan | 17 chains, one clock each, none ending on a synchronizer | all 17 flush on R17's final database (1,328 to 1,331 flops on `clk`, 775 on `hclk`); the broken-chain case fails as it must | R17 scan flush test, 81f7fe8 | met |
| size | about 50,000 cells (Croaker-SRLR requirements' estimate); about 155,000 cells (plan corrected in the specification's sizing section) | 157,181 synthesized (148,412 without buffers and ties, against the limit of 150,000), 165,202 placed cells at the end | R17 sign-off (size, placement), RTL 01f0fa5 | three times the estimate, at the corrected plan |
| outline | L, about 1.5:1, northeast quarter notched; die area at most 56,060 um2 | 289.98 x 193.32 um box, 56,058.9 um2, L of 42,044.2 um2, aspect 1.50 | R17 sign-off (goals), floorplan check | met |
| utilization | 54% of the L to start | 54.2% at synthesis, 59.4% placed, 61.3% at the end (fillers left out) | R17 own checks, 81f7fe8 | met |
| SLVT share | at most 25% of cells | 15.1% at the end | R17 own check, 81f7fe8 | met |
| global routing | no overflow | 0 overflows on the first routes (27.1% of resources used, M6 18.9%) and none reported after the stage's repairs | R17 global-route stage, 81f7fe8 | met |
| detailed routing | no violation | 0 router violations after 17 passes, and after each ECO round's routing; sign-off's routing check passes (5 of 5) | R17 route and ECO stages, sign-off (routing) | met |
| LVS | every pin on its net | no short or open (7 of 7 items) | R17 sign-off (lvs) | met |
| DRC | clean | no marker of a judged rule on the deck's 116 of 580 windows (76,530 markers in 16 rules that stock blocks break too are not judged) | R17 sign-off (drc) | met |
| antennas | clean | the kit states no antenna rules (N/A); the flow's checks found none | R17 sign-off (antenna), route and ECO stages | nothing to judge |
| static IR drop | at most 3% per rail | VDD 19.3 mV (2.75%), VSS 18.3 mV (2.62%) worst, at row buffer 3 | R17 sign-off (ir) | met, little margin |
| power | measured on a workload | 128.1 mW at TT on the sign-off's simulated workload at 943 ps, 67.1 mW of it the memories' Liberty | R17 sign-off (power) | measured (estimate) |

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
simulation, the input-to-row-buffer latency test, the 23 recovery and
narrow-slice runs of the testbench (`tests/recovery/run.sh`) and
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
four-state reset simulation, the latency test, the recovery runs, floorplan
and scan targets,
utilization over the L at placement, SLVT share, the one-cycle window-advance
loop on the extracted layout, the clock report of each corner, the views)
beside `signoff run signoff/srlr.toml --record`, and after it the power
report at the workload and at idle (`make power`). `make signoff RELEASE=1`
then runs `signoff run signoff/srlr.toml --release`, which applies the
release bars and fails on any pending item; the signoff command compares a
release with the recorded figures, so it needs a run of its own after the
recording one. The recording run's folder is kept in
`build/srlr/signoff_record/`. It takes hours and runs outside CI.

Release 1.2 was planned as a functional ECO on release 1.1's layout and was
not released; its change is part of `rtl/`. Its make file, scripts, patches
and sign-off configuration are kept in `eco/release-1.2/`, outside the build
and CI, and run as they stand at commit a13d5b7 (`make eco-final` there).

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
| `eco/` | release 1.2's functional ECO on release 1.1's layout, kept as it ran at commit a13d5b7 |
| `doc/` | specification, interface, integration notes, release notes, design review record |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Release 1.2

Release 1.2 is not finished and not signed off. What stands, from runs R19
("R19: release 1.2, the COMMIT fix as an ECO on release 1.1's layout") and
R20 ("R20: release 1.2's ECO routed, and its sign-off"):

| item | state |
|---|---|
| failing run first | `+test=commit_deferred +take_check` fails on release 1.1 (PENDING read 0 8,307.4 ns after the header) and passes on the patched copy (15.5 ns) (R19) |
| fix | `eco/01-commit-hold.patch`: FRAME_FIRST headers held at the port while a taken set waits and a newer COMMIT is pending, one flip-flop more (`stream_fault`); three design reviews, 16 findings, all fixed |
| release 1.1 rebuilt | R19's `make final` in a clean clone with an empty build folder; DEF and netlist recorded in `eco/release-1.1.content`, database SHA-256 9c2842d9 (release 1.1's is e67edd8b) |
| patch on the layout | 8 registers (7 changed, `stream_fault` added), 70 cells added, 10 removed, placed along their nets with every other cell locked and setup-repaired before routing (R20, commit 02b54ef) |
| first ECO database | routed patch +1.32 ps setup, +4.94 ps hold, no repair round needed; `signoff run signoff/srlr_eco.toml --record`: SIGNOFF FAIL, 28 checks passed (frozen, equiv, rtl, gatesim, bench, lvs, drc, slack at +1.3 / +4.9 ps among them), electrical failed on port_buffers (new gates on `rst_n`'s port net); frozen figures 70 added, 10 removed, 4 resized, 0 moved, 210 nets rerouted; own checks 8 of 8 passed (R20, commit d24dfe0) |
| fixed patch | new loads behind the port buffer (commit 084a06d); routed, -18.44 ps setup at SS on `core_rst_n` to `u_slice_ctrl.pass[4]` through the shared reset distribution; one repair round (Vt swaps, no net touched) met the goals at +4.23 ps setup, +4.94 ps hold; final stage and sign-off of this version not finished in R20 |
| open | ECO sign-off at record and release, `make views` and own checks on the fixed database, `make signoff RELEASE=1` from a clean checkout (R20's attempt was killed for memory beside other routing runs) |

## State

Closed: `signoff run signoff/srlr.toml` gives SIGNOFF PASS at `srlr` on
R17's database (28 checks passing, the lock compared), and every project check
of `make signoff` passed on it: scan flush of all 17 chains and the
broken-chain case, four-state reset, latency, floorplan and scan targets,
utilization at placement, SLVT share, the window-advance loop on the extracted
layout, the clock report and the hand-off views (`make views`), read back with
their broken-abstract cases failing as they must. The specification and
interface, the reference model and its cases, the full RTL with every
design-review fix, the testbench with all twelve runs passing, coverage and
mutants above their bars, gate-level simulation, both equivalence checks, the
constraints of both modes, routing, DRC, LVS, IR drop and power are among the
checks that passed.

Open, or met without margin:

- Release 1.1's one COMMIT miss (`commit_deferred` in `signoff/pending`, a
  row of the project's own): when two FRAME_FIRST headers wait in the
  parameter FIFO and the second claims a new COMMIT, PENDING stays set until
  the first one's frame starts, up to about 8.3 us, against the interface's
  25 ns. The bench run `+test=commit_deferred +take_check` reaches it and
  fails on release 1.1 (PENDING read 0 8,307.4 ns after the header), so it is
  kept out of release 1.1's bench list. Release 1.2 fixes it as an ECO: the
  port holds the next FRAME_FIRST header until the waiting frame starts
  (`eco/01-commit-hold.patch`, after three design reviews with 16 findings,
  all fixed, in the design review record). On the patched copy the run
  passes (15.5 ns), and `signoff run signoff/srlr_eco.toml --only
  design,bench,coverage,mutants` passes. The ECO on the layout is routed but
  not signed off: see "Release 1.2" below.
- Four faults in the recovery from malformed streams, found by the bench
  options `+bad_header`, `+short_row` and `+bad_row` and kept out of the
  sign-off list (rows `table_release`, `abort_kill`, `abort_context` and
  `abort_kept_slice` in `signoff/pending`): an error that comes while slices
  run back to back can stop the block until `rst_n`, drop the last beats of
  the stripe before, or cut the next stripe after its first slice. The RTL
  of release 1.1 has all four. `eco/proposed/table_release.patch` fixes the first (a
  lost unit-table release) on a copy of the RTL; it is not applied, and no
  ECO stage or ECO sign-off exists for it. The other three have no fix yet.
- Setup at SS is met by +1.3 ps and hold at FF by +4.9 ps, with no margin
  beyond the specification's uncertainties. The worst setup path launches
  41.7 ps after it captures inside the self-guided clock tree, whose branches
  are not balanced with the free tree's (`clk` skew 82.3 ps at SS); its data
  runs through a chain of ten BUFx2 buffers of fan-out ten that
  synthesis built for the start point's fan-out.
- The IR drop is 2.75% against 3%, at row buffer 3.
- R18 rebuilt release 1.1 from a clean clone of 8ebdabf with an empty build
  folder: its final database has the release's SHA-256 (e67edd8b), every
  stage figure equals R17's, its sign-off runs gave SIGNOFF PASS srlr at
  record (28 passed) and release (29 passed), and 14 of 14 project steps
  passed.
- The sign-off verdict comes from a second `make signoff` on R17's build
  folder: the first, from the empty folder, failed only on a pending row
  that had nothing under it any more (see R17's record). The first ECO round
  lost about 17 ps between the placement estimate and its new extraction;
  the second round, at a 15 ps margin, met.

CI runs `.ci/run` on a clean clone with an empty HOME; the last measured run
(commit 35570fd, on the build machine) passed in 1,454 s (24 minutes), against
the 20 minutes that CI aims at. Most of it is the flow through placement (synthesis, floorplan,
global placement and the placement's repair at 8 threads), which already runs
beside the function checks; it was not shortened further.
