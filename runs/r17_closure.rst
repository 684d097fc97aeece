R17: the fixed outline routed, and ``make signoff`` from an empty build folder
==============================================================================

R17 is the closure run on the outline fixed at RTL freeze (289.98 x 193.32
um, 56,058.9 um2). It ran ``make signoff`` in a clean clone of commit 81f7fe8
with an empty build folder and an empty HOME, at 8 threads (the detailed
router at 14). The RTL is that of commit 01f0fa5; the netlist is the same
157,181 cells as in R12 to R16.

Two floorplan changes at the notch's inner corner came from R15's record,
where 186 of the detailed router's 190 last violations lay within 5 um of the
corner and the global routes had overflowed there (207 on the first routes,
168 of them on M6, the only horizontal layer over the row buffers, whose
obstructions cover M1 to M4):

- commit 44dd76a widens the keep-out band of rows along both notch edges near
  the corner from 2.5 to 5 um (``NOTCH_CORNER_BAND``): the rows just below
  the notch now hold no cells from x = 138.9 to 157.0 um, across the mouth
  of row buffer 3's pin channel, nor do the rows west of the notch's vertical
  edge from x = 138.9 um up to 12 um above the corner, so that the tracks
  there serve the wires that turn round the corner;
- commit 81f7fe8 sets the row-buffer band's top 6.48 um (24 rows) below the
  notch line instead of 4.32 um (``ROWBUF_NOTCH_GAP``), which widens the
  corridor under the notch where every horizontal layer is free.

Both were built side by side from empty build folders, each as a
``make signoff`` in its own clone: 44dd76a alone, and 81f7fe8 with both
changes. The machine holds one detailed route at a time (about 24 GB each),
so the run of 44dd76a was held at the start of its detailed routing and
stopped once the other's router had finished. The run of 81f7fe8 is R17.

.. list-table::
   :header-rows: 1

   * - stage
     - 44dd76a (band 5 um)
     - R17, 81f7fe8 (band 5 um, row buffers 6.48 um below the notch)
     - R15, f4ec553 (band 2.5 um, 4.32 um)
   * - placement, WNS at SS (placement estimate)
     - -33.4 ps
     - -27.5 ps, TNS -0.152 ns
     - -15.3 ps
   * - clock trees, after repair
     - -0.79 ps
     - -2.00 ps; 2,334 hold buffers
     - -1.89 ps; 2,202 hold buffers
   * - global routing, first route
     - 0 overflows, 28.4% of resources used (M6 23.8%), 1,278,422 um
     - 0 overflows, 27.1% used (M6 18.9%), 1,227,085 um
     - 207 overflows (168 on M6), 29.2% used
   * - after global routing and its repairs
     - -70.1 ps, TNS -3.30 ns
     - -65.3 ps, TNS -0.594 ns; 273 slew buffers, 358 hold buffers, no
       overflow reported by the incremental routes
     - -97.5 ps, TNS -3.27 ns; 57 gcells over capacity
   * - detailed routing
     - held, then stopped
     - 52,306 violations after the first pass, 349 after the fourth, 0 after
       the 17th, in 32 minutes
     - stopped in the 15th pass at 190

R17's stages (``runs/r17/stages.txt``, ``python3 scripts/stage_figures.py``
on its build folder): synthesis, floorplan and global placement took 6
minutes, the placement's repair 8, the clock trees 5, global routing 25,
detailed routing 32 and the ECO rounds 54. The whole ``make signoff`` took 2 h
42 min to its verdict.

ECO rounds
----------

The first round ran on the route stage's extraction, which read setup -89.2
ps (TNS -2.07 ns) at SS and one pin over the slew limit (328.6 ps at
``u_sgr_filter.info[6][3]$_DFF_P_/D``). It buffered 22 nets for slew,
changed the Vt of 284 cells and sized 5 up for setup, and added 32 hold
buffers, all on the placement estimate of the nets that it changed (its
repair ended at +5.1 ps on that estimate). Its
incremental route stopped once on a pin without an access point (DRT-1231 on
``u_sgr_filter.g_main[0].g_lane[1].u_ab.d_round[3]$_DFF_P_/SE``); the stage
removed 214 more wires around it and routed clean in the second attempt. The
new extraction read setup -12.0 ps, hold +5.3 ps and no electrical
violation: the first round lost about 17 ps between its placement estimate
and the new extraction, more than its 5 ps margin. The second round, at the 15 ps
margin of later rounds, touched 38 nets and ended at +1.32 ps setup, +4.87 ps
hold and no pin over a limit, which met the goals; the stage kept it.

Sign-off
--------

The sign-off step of that ``make signoff`` (``signoff run signoff/srlr.toml
--record``) gave **SIGNOFF FAIL** with 26 checks passing: setup at SS +1.3 ps
(the flow's extraction read +1.32), hold at FF +4.9 ps, no pin over a limit,
router violations 0, routing, drc, lvs, rtl, equiv, gatesim, ir (2.75%) and
every function check passed, and the die area measured 56,058.9 um2 against
the goal of at most 56,060; the lock was not compared there (N/A, the
clone has no locked limits beside it). The one failure was the goals check's pending
row for the die area, which had nothing under it any more ("remove the
row"); the row was removed at commit 64d9a07 while the sign-off step was
running, too late for it, since the command reads the pending list at its
start. ``runs/r17/signoff_record_first.txt`` lists that run's checks and
figures from its report, and ``runs/r17/worst_setup_ss.txt`` its worst setup
path at SS: a scan flop's output through a chain of ten BUFx2 buffers of
fan-out ten, which synthesis built for its fan-out (their names are the
synthesized netlist's), +1.3 ps.

The project's own checks in that ``make signoff`` all passed: scan flush of
all 17 chains and the broken-chain case, four-state reset, latency, floorplan
and scan targets, utilization at placement, SLVT share, the window-advance
loop on the extracted layout, the views and the clock report. Its power
report was stopped when the second sign-off below started on the same build
folder, and is not part of the first run's result.

Second sign-off
---------------

``make signoff RELEASE=1`` then ran at commit a7b3167 (the pending row
removed, and the specification's floorplan text) in a second checkout,
where the signoff command's lock comparison could run (it was N/A in the
clone), with R17's build folder linked in. The commits after 81f7fe8 change no input of any stage, so
the flow step found every stage up to date and ran none again (1 s), and the
project's checks, the views, the recording sign-off, the power report and the
release sign-off ran on R17's database.

``signoff run signoff/srlr.toml --record`` gave **SIGNOFF PASS srlr** with 28
checks passing (``runs/r17/signoff_record.txt``): the lock compared (2 of 2),
setup +1.3 ps at SS, hold +4.9 ps at FF, +10.5 at TT and +18.9 at SS in both
modes, no pin over a limit, routing, drc (116 of the deck's 580 windows),
lvs, rtl, equiv, gatesim, ir (VDD 2.75%, VSS 2.62%), power (128.1 mW at TT),
coverage (98.97% of lines, 98.08% of branches), mutants (28 of 30, 14 of 20
in control logic) and goals (die area 56,058.9 um2, 4,659 cycles a slice).
Its figures are the present ``runs/signoff.csv``. The release step, ``signoff run signoff/srlr.toml --release``,
gave **SIGNOFF PASS srlr** with 29 checks passing, its comparison with the
recorded figures among them (23 of 23; ``runs/r17/signoff_release.txt``),
and ``make signoff RELEASE=1`` ended with 14 steps passed and none failed
(``runs/r17/make_signoff.txt``).

Every project check passed in this run too: scan flush of all 17 chains
(1,328 to 1,331 flops on ``clk``, 775 on ``hclk``) and the broken-chain case,
four-state reset, latency (12 cycles over 252 pairs), floorplan and scan
targets (61.3% of the L at the end), utilization at placement (59.4%), SLVT
share (15.1%), the window-advance loop (+95.2 ps on the extracted layout),
the views and the clock report (``runs/r17/clock_slow.rpt`` and
``clock_fast.rpt``: ``clk`` skew 82.3 ps at SS and 58.3 ps at FF, no port
register outside 47.2 ps of the mean), and the power report
(``runs/r17/power.rst``).

The layout pictures in ``runs/r17/`` are of R17's final database: the GDS
(``routed_layout.png``) and the units by colour (``units_layout.png``).
