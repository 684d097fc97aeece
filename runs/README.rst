Runs
====

Each run that decided something has a record here. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, 10% on the
memories and the specification's uncertainties, as the flow's reports give
it. Before the clock tree, clocks are ideal and hold is not judged. After it,
clocks are propagated, parasitics are the placement estimate unless the row
says otherwise, and hold is at the fast corner (FF, 0.77 V, 25 C).
Utilization is over the L-shaped area.

``signoff.csv`` is generated, not written by hand: ``signoff run
signoff/srlr.toml --record`` writes the run's main figures there (R22's release run,
``make signoff RELEASE=1`` at commit 2f54447, wrote the present file), and later runs compare against it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - R1 (first synthesis)
     - synthesis
     - -222.4
     - -202.7
     - --
     - --
     - --
     - 21,078 um2 cells, 54.0%
   * - R2 (ABC script)
     - synthesis
     - -27.4
     - -0.04
     - --
     - --
     - --
     - 20,808 um2 cells
   * - R3 (synthesis and outline)
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - 20,782 um2 cells, 53.9%; 57.8% with scan, taps and ties
   * - R4 (global placement)
     - global placement; timing-driven mode stopped, plain mode diverged
     - -165 after repair_design
     - -81.6 (by start point)
     - --
     - 19.1%, 18.4%, then 10.0% with the step cap
     - --
     - --
   * - R5 (placement and repair)
     - setup repair, stopped before detailed placement
     - -55.1 (before legalization)
     - -5.7 (by endpoint)
     - --
     - 10.0%
     - --
     - 58.1% without repair buffers
   * - R6 (placement, commit 92d32a8)
     - detailed placement with setup repair
     - -20.9
     - -0.093
     - --
     - converged
     - --
     - 57.9%
   * - R7 (first full pass, RTL of 79f57cb)
     - detailed routing, stopped after three passes (4,730 violations)
     - -94.1 after the tree; -368.8 on the global routes, before any
       repair there
     - -1.02 after the tree; -66.3 on the global routes
     - +7.1 after the tree; -35.3 on the global routes
     - 111 (109 on M6)
     - 4,730 router violations in the fourth pass, when stopped
     - 57.9% placed
   * - R8 (frozen RTL, commit 0fe33f3; flow of 563af10 and b1fb255)
     - clock tree; global routing stopped twice during pin access
     - -29.0 after the tree
     - -0.116 after the tree
     - +7.2 after the tree
     - --
     - --
     - 58.6% placed
   * - R9 (frozen RTL, commit 0fe33f3; flow of fe3b0a4)
     - GDS and the full sign-off; detailed routing bounded at pass 4
     - -63.7 on the global routes after repair; -73.7 on the extracted
       layout
     - -0.973 on the global routes; -1.70 extracted
     - +6.2 on the global routes; -3.7 extracted (15 endpoints)
     - 0
     - 52 router violations, 40 of them at the notch's inner corner
     - 58.6% placed, 61.1% routed without fillers
   * - ECO trial on R9's routed database (flow of 44bfed3)
     - ECO stage with incremental routing; timing on the new extraction
     - -31.9 after the repair's estimate; -308.4 extracted after routing
     - -17.7 extracted after routing
     - +5.1 after repair; +4.6 extracted after routing
     - --
     - 0 (from 13,444 in 7 passes)
     - --
   * - R10 (RTL of 5c3ccc5, make signoff from a clean clone)
     - detailed routing, first pass done (52,694 violations); the session ended
       there
     - -31.8 placed; -7.2 after the clock trees; -94.1 on the global routes
       after repair (-366.1 before)
     - -1.58 placed; -0.015 after the clock trees; -8.0 on the global routes
     - +6.5 after the clock trees
     - 0
     - --
     - 156,305 synthesized cells
   * - R11 (RTL of 5c3ccc5, flow of ab6d609, make signoff restarted at
       global routing)
     - GDS with the ECO stage; sign-off checks for the physical classes, rtl
       and equiv (see its record)
     - -31.8 placed; -29.6 on the global routes after repair (-155.6
       before); -86.0 extracted after routing; +0.14 extracted after the ECO
     - -1.58 placed; -0.42 on the global routes; -1.19 extracted after
       routing; 0 after the ECO
     - +10.0 after the clock trees; -8.1 extracted after routing; +4.4
       after the ECO
     - 0
     - 0 router violations after the route and ECO stages
     - 156,305 synthesized cells
   * - Clock-tree balance trial (placement of ccc5b1f, clock-tree stage
       with the balancing step)
     - clock trees only, placement estimate; not routed
     - -3.09 after the tree (-2.35 without the balancing step)
     - -0.011 after the tree (-0.005 without)
     - +4.87 after the tree (+6.29 without)
     - --
     - --
     - 170,015 cells, 25,701.9 um2 with the macros
   * - R12 (RTL of 01f0fa5, make signoff from a clean clone of 5baaf69
       with an empty build folder)
     - ECO stage, stopped by the router (DRT-1231) in its first pass
     - -32.5 placed; -2.35 after the clock trees; -59.7 on the global routes
       after repair; -57.5 extracted after routing; -13.3 on the ECO's
       estimate after its setup steps
     - -1.11 placed; -0.005 after the clock trees; -1.76 on the global
       routes; -3.58 extracted after routing
     - +6.3 after the clock trees; -5.8 extracted after routing
     - 0
     - 0 router violations after the route stage (18 passes)
     - 157,181 synthesized cells
   * - R13 (RTL of 01f0fa5, make signoff RELEASE=1 in a clean clone of
       5f922c3, R12's stages to detailed routing kept)
     - GDS; stopped before the sign-off
     - +5.0 on the ECO's estimate; -196.4 extracted after the ECO, with every
       signal net routed again
     - -4.66 extracted after the ECO
     - +5.0 on the ECO's estimate; -0.14 extracted after the ECO
     - 0
     - 0 router violations after the ECO (17 passes)
     - 157,181 synthesized cells
   * - R14 (RTL of 01f0fa5, make signoff RELEASE=1 in a clean clone of
       89ab26c, R12's stages to detailed routing kept)
     - GDS, the project's own checks, the full sign-off (SIGNOFF FAIL: slack,
       electrical, goals) and the release run
     - +5.0 on the ECO's estimate; -49.5 extracted after the ECO and at
       sign-off (17 endpoints)
     - -0.188 extracted after the ECO and at sign-off
     - +5.0 on the ECO's estimate; +1.7 at sign-off (FF)
     - 0
     - 0 router violations after the ECO (second attempt, five passes);
       sign-off routing, DRC and LVS pass
     - 157,181 synthesized cells
   * - R15 (RTL of 01f0fa5, make route in a clean clone of f4ec553 with an
       empty build folder; the outline fixed at 289.98 x 193.32 um)
     - detailed routing, stopped in its 15th pass
     - -15.3 placed; -1.89 after the clock trees; -239.3 on the first global
       routes, -97.5 after their repair
     - -0.119 placed; -0.012 after the clock trees; -3.27 on the global
       routes
     - +6.5 on the global routes (FF)
     - 207 on the first global routes (168 on M6), 57 gcells over capacity
       after the repairs, at the notch's inner corner
     - 190 router violations after 15 passes, 186 at the notch's inner
       corner
     - 157,181 synthesized cells
   * - R16 (R14's routed ECO database, ECO rounds by hand with the
       scripts of 18de456 and d958070 and the settings of fc2e322; final
       stage and sign-off in a clean clone of d958070)
     - GDS, part of the project's own checks, two full sign-offs
     - -7.76, -3.87 and -4.90 extracted after rounds 1 to 3 (each +5.1 on
       its estimate); -3.9 at the first sign-off (round 2); +1.49 extracted
       after a third round on round 2 with a 15 ps margin (+15.0 on its
       estimate) and +1.5 at the second sign-off (SIGNOFF OPEN: goals)
     - -0.0067 extracted after round 2; 0 after the 15 ps round
     - +5.1 extracted after rounds 1 to 3 (FF); +4.9 after the 15 ps round
     - (R12's)
     - 0 router violations after each round (6, 6, 3 and 5 passes)
     - 157,181 synthesized cells
   * - R17 (RTL of 01f0fa5, make signoff in a clean clone of 81f7fe8 with
       an empty build folder; the corner band 5 um, the row buffers 6.48 um
       below the notch; sign-off again at a7b3167 on its build folder)
     - GDS, the project's own checks, three sign-off runs (record, record,
       release)
     - -27.5 placed; -2.00 after the clock trees; -65.3 after global
       routing; -89.2 extracted after detailed routing; -12.0 after ECO
       round 1, +1.32 after round 2; +1.3 at sign-off (SIGNOFF PASS at the
       second record)
     - -0.152 placed; -0.594 after global routing; 0 after round 2
     - +4.9 at FF (sign-off)
     - 0 on the first global routes (27.1% used)
     - 0 router violations after 17 passes and after each ECO round
     - 157,181 synthesized cells; die area 56,058.9 um2
   * - R18 (RTL of 01f0fa5, make signoff RELEASE=1 in a clean clone of
       8ebdabf with an empty build folder; release 1.1 rebuilt)
     - GDS, the project's own checks (14 of 14), sign-off at record and
       release
     - every stage figure equal to R17's; +1.32 after ECO round 2; +1.3 at
       sign-off (SIGNOFF PASS at record and release)
     - equal to R17's
     - +4.9 at FF (sign-off)
     - 0 on the first global routes, as R17
     - 0 router violations, the same pass counts as R17
     - final database SHA-256 e67edd8b, equal to release 1.1's
   * - R19 (release 1.1 rebuilt by make final in a clean checkout with an
       empty build folder; release 1.2's ECO patch on it)
     - release 1.1's GDS; the ECO patch placed, its routing not finished
     - every stage figure of release 1.1 equal to R17's; +1.32 after ECO
       round 2
     - equal to R17's
     - +4.87 at FF after ECO round 2
     - 0 on the first global routes, as R17
     - 0 router violations after the ECO rounds
     - database SHA-256 9c2842d9; ECO patch: 70 cells built, 10 removed,
       148 nets touched
   * - R20 (release 1.2's ECO on R19's rebuild of release 1.1; commits
       02b54ef to 084a06d)
     - ECO routed, final stage and GDS of the first ECO database, its
       sign-off at record and own checks; the port-buffer fix routed, its
       rounds not finished
     - first ECO database +1.32 (flow), +1.3 at sign-off (SIGNOFF FAIL on
       port_buffers only); fixed patch -18.44 before its rounds
     - 0
     - +4.94 at FF (flow), +4.9 at sign-off
     - incremental
     - 0 router violations after the patch's incremental routing
     - 70 cells added, 10 removed, 4 resized, 210 nets rerouted
   * - R21 (release 1.3: RTL of c504b71 with the recovery and narrow-pass
       mends, the full flow from an empty build folder)
     - final stage and GDS; ECO rounds did not close setup, round 1 kept;
       sign-off not run in full
     - -26.17 at placement, -42.75 at global route, -59.72 on the route
       extraction, -31.12 after ECO round 1
     - -1.15 at placement, -0.50 after ECO round 1
     - +2.29 at FF after ECO round 1
     - 0 on the first global routes
     - 0 router violations after 16 passes and after ECO round 1
     - 62.1% of the L at the end
   * - R22 (release 1.3: RTL of c5bf14d with fewer cells, the clock-tree
       allowance and the ECO rounds' useful skew, flow of 687f0d3, the full
       flow from an empty build folder; a fourth ECO round with the flow of
       2f54447)
     - ``make signoff`` with round 3: SIGNOFF FAIL, 27 passed, slack
       failed; ``make signoff RELEASE=1`` with round 4: SIGNOFF PASS at
       record and release (release 1.3)
     - -57.18 at placement, -11.56 after the clock trees, -40.64 at global
       route, -63.38 on the route extraction, -16.02, -16.71, -4.74 and
       +5.45 after ECO rounds 1 to 4 (round 4 kept); -4.7 at the first
       sign-off, +5.4 at the release
     - -30.52 at placement, -0.005 after ECO round 3, 0 after round 4
     - +2.71 at FF after ECO round 3, +5.02 after round 4, +5.0 at the
       release
     - 0 on the first global routes
     - 0 router violations after 9 passes and after each ECO round
     - 61.5% of the L at the end
   * - R23 (release 1.3 rebuilt: a clean clone of 2f54447, the full flow
       from an empty build folder)
     - GDS; no sign-off (the DEF and netlist equal R22's signed-off ones)
     - -57.18 at placement, -16.02, -16.71, -4.74 and +5.45 after ECO
       rounds 1 to 4, as R22
     - 0 after ECO round 4
     - +5.02 at FF after ECO round 4
     - 0 on the first global routes
     - 0 router violations after 9 passes and after each ECO round
     - 61.5% of the L at the end
