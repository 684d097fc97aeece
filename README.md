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

![Routed layout of run R11, streamed to GDS](runs/r11/routed_layout.png)

Routed layout of run R11 (RTL of commit 5c3ccc5, flow of commit ab6d609),
drawn from its GDS: the ten memories (empty cells in the stream, as their
models have no layout) are the pale blocks, the row buffers in a band under
the notch, the context store at the north edge and the two A/B stores in the
southeast corner. The notch left to the CDEF engine is the northeast quarter.

## Targets and results

The design is **not signed off**. Run R11 (RTL of commit 5c3ccc5, flow of
commit ab6d609) is the first layout to meet timing: its router left no
violation, and the sign-off checks for the physical classes, run by
`signoff run signoff/srlr.toml --only` on its final database, pass for setup
and hold in both modes at every corner, slew, capacitance and fanout, LVS and
DRC and routing, as well as the rtl check of the final netlist against the
RTL. The full `signoff run --record` has not run on
R11, and the RTL has changed twice since R11's commit (the COMMIT take at the
parameter port and the recovery from an abort before a pass's first launch,
see "RTL freeze"), so the current RTL has no layout yet. Figures name the run
and the commit that made them; run records are in `runs/` (R9 in "R9: the
first routed layout and the first full sign-off", R11 in "R11: the first
routed layout with no router violation"), and the last full sign-off's
figures (R9's) are in `runs/signoff.csv`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS with OCV, func | 943 ps, no setup violation | worst setup +0.1 ps at SS (`u_box.ctx_vsq[2][66]`), +150.4 ps at TT, +213.6 ps at FF; no violation in either mode | R11 sign-off checks (slack), flow ab6d609, RTL 5c3ccc5 | met on R11, no margin |
| hold at every corner, func and shift | no violation | worst +4.4 ps at FF, +14.5 ps at TT, +25.4 ps at SS, both modes | R11 sign-off checks (slack), ab6d609 | met on R11 |
| window-advance loop | one cycle, no timing exception | +47.8 ps on the extracted layout, no exception in either SDC | R11 loop check, ab6d609 | met |
| fabric clock | 2.5 ns | +399.8 ps setup at SS, hold met at every corner | R9 final stage, fe3b0a4 | met |
| port registers against the mean clock arrival | within 5% of the period or 30 ps | 0 of 158 `clk` port registers outside 47.2 ps of the mean at SS and FF; `clk` skew 94.4 ps at SS, 70.0 ps at FF | R11 clock report on the extracted layout, ab6d609 | met in the own report |
| slew | Liberty's and the SDC's limits | no pin over a limit at any corner (worst 289.3 ps against 320 ps at SS) | R11 sign-off checks (electrical), ab6d609 | met on R11 |
| slice cycles, 2:1, 64 rows, 128 columns | at most 4,900 | 4,659 | bench `workload`, d32f847 | met |
| 4K120 4:2:0 frame | at most 8.83 M cycles | 7.36 M at 2:1, 7.88 M at 1:1 | bench `workload`, `sustained_1to1`, d32f847 | met |
| input port to row buffers | at most 12 cycles | 12 cycles for all 252 measured pairs | latency test, R9 session, fe3b0a4 | met, no margin |
| bit-exact restoration | every pixel | all 12 bench runs pass, with the COMMIT take check in each and the abort before a pass's first launch in the malformed-stream run | function checks (bench), aafaa3e | met |
| gate-level simulation | every run from random and all-ones starts | passes on the synthesized and on the final netlist (24 items) | R9 sign-off (gatesim), fe3b0a4 | met |
| equivalence | final netlist equal to the synthesized one | proved (6 items) | R11 sign-off checks (equiv), ab6d609 | met |
| final netlist against the RTL | proved, or simulated where the proof is incomplete | passes on R11's final netlist: 7 of 8 items, the eighth only asks to remove the pending row; 70 of 67,949 compare points rest on 20,000 random cycles | R11 sign-off checks (rtl), ab6d609 | met on R11 |
| coverage | 90% lines and branches | 98.97% of lines, 98.08% of branches | function checks (`--only lock,design,bench,coverage,mutants`), aafaa3e | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 14 of 20; survivors listed in the function-check record | function checks, aafaa3e | met, control at its bar |
| scan | 17 chains, one clock each, none ending on a synchronizer | all 17 flush on R11's final database (1,305 to 1,308 flops on `clk`, 775 on `hclk`); the broken-chain case fails as it must | R11 scan flush test, ab6d609 | met |
| size | about 50,000 cells (Croaker-SRLR requirements' estimate); about 155,000 cells (plan corrected in the specification's sizing section) | 154,686 synthesized, 164,910 standard cells routed (R9); 156,305 synthesized, 164,866 routed (R11) | R9, fe3b0a4; R11, ab6d609 | three times the estimate, at the corrected plan |
| utilization | 54% of the L to start | 58.9% placed, 61.0% routed (fillers left out) | R11, ab6d609 | met |
| outline | L, about 1.5:1, northeast quarter notched | 289.98 x 193.32 um box, L of 42,044.2 um2 | R9, fe3b0a4 | frozen |
| SLVT share | at most 25% of cells | 15.3% routed | R11, ab6d609 | met |
| global routing | no overflow | 0 overflows | R11, ab6d609 | met |
| detailed routing | no violation | the router left 0 violations after the route stage (six passes) and after the ECO's incremental routing; sign-off's routing check passes | R11 sign-off checks (routing), ab6d609 | met on R11 |
| LVS | every pin on its net | no short or open: 7 of 8 items pass, the eighth only asks to remove R9's pending row | R11 sign-off checks (lvs), ab6d609 | met on R11 |
| DRC | clean | no marker of a judged rule on the deck's 116 of 580 windows (78,360 markers in 16 rules that stock blocks break too are not judged) | R11 sign-off checks (drc), ab6d609 | met on R11 |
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
routed database's extracted parasitics and routes the nets that it changed
again, incrementally, in a session of its own (`flow/eco_route.tcl`). Each stage keeps its database under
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
bars, gate-level simulation of R9's synthesized and final netlists, the
latency test, the scan flush test, the constraints for both modes and their
sign-off checks (sdc, constrained, exceptions, clocks, corners, parasitics),
global routing without overflow, the power grid (grid, IR drop) and the GDS
stream. Since R9 the RTL changed five times, each for a failing run (see
"RTL freeze").

R11 closed the physical classes on its own layout. Its global routing was
judged on true track capacities again (the notch corner's region adjustment
had made the router take 67 gcell edges as free, which cost R10 its setup),
its router converged to no violation in six passes, and the ECO stage on the
extracted layout took setup from -86.0 ps to +0.1 ps by 215 Vt swaps and hold
from -8.1 ps to +4.4 ps by 196 buffers. Sign-off's slack, electrical, LVS,
DRC, routing, parasitics, corners, clocks, rtl and equiv checks pass on it;
slack, electrical, LVS, DRC, routing and rtl report only that their pending
rows have nothing left under them, and those rows are removed.
The project's own checks on R11 pass: scan flush of all 17 chains and the
broken-chain case, four-state reset, latency, floorplan and scan targets,
utilization, SLVT share, the loop on the extracted layout and the clock
report. `make views` built every hand-off view from R11's final database and
read each one back, and its broken-abstract cases fail as they must. CI passes (`.ci/run` on a clean clone of ccc5b1f
with an empty HOME, 10 of 10 steps, 128 minutes at the lowest priority
beside R11's routing).

Open, each with its figure and cause in `signoff/pending` where a check
fails:

- No full `make signoff` has run to its end on one commit. R11 was started
  on 27323aa and restarted at global routing on ab6d609 in the same build
  folder, and only the checks named above ran on it. The RTL has changed
  since (369 flip-flops more for the taken set), so the next run must lay out
  the current RTL.
- Setup closed on R11 with no margin (+0.1 ps at SS in the self-guided box
  sums, the ECO's 5 ps margin not reached).
- The self-guided clock tree arrives 43 ps after the free tree on average at
  SS (386.4 against 343.2 ps), and the worst setup path launches 40 ps after
  it captures. The gated trees are not balanced with the free one.
- One COMMIT case found by reasoning and the crossing's unit test and
  reached by no bench run: when two FRAME_FIRST headers wait in the
  parameter FIFO and the second claims a new COMMIT, PENDING stays set until
  the first one's frame starts, up to about 8 us, against the interface's
  25 ns. Each frame still gets its own set.
- Power and IR drop were last measured on R9 (135 mW at the workload, 43.7 mW
  idle at TT). Release 1.0 has not been made.
