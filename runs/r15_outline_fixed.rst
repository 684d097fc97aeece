R15: the fixed outline, and the router held at the notch's inner corner
=======================================================================

R15 ran ``make route`` in a clean clone of commit f4ec553 with an empty build
folder and an empty HOME, at 8 threads and the detailed router at 14. The
RTL is that of commit 01f0fa5. Its one change against R12 is the outline:
the floorplan stage now takes the box fixed at RTL freeze, 289.98 x
193.32 um (56,058.9 um2, against the die-area goal of at most 56,060 um2),
from ``OUTLINE_WIDTH`` and ``OUTLINE_HEIGHT`` instead of sizing it from the
synthesized area, which had given R12 and R14 a box of 291.6 x 194.4 um
(56,687 um2). The plan was to move the clone to the ECO rounds of commit
d958070 once detailed routing had finished, since no stage up to detailed
routing reads a file that those commits change, and run ``make signoff``
there.

The run was stopped in the 15th pass of detailed routing, with 190
violations left, 186 of them within the 10 x 10 um square whose lower left
corner is (140, 90), at the notch's inner corner (144.99, 96.66). The passes
had stopped converging (207 violations for three passes, then 190, at four to
six minutes a pass), and the ECO rounds and the sign-off would not have
fitted after them in the time left, so the rounds were taken to R14's routed
database instead (see "R16: ECO rounds on R14's routed database"). The
stages up to global routing completed. ``runs/r15/stages.txt`` holds the stage
figures (``python3 scripts/stage_figures.py``; the stages after global routing
show as not found) and ``runs/r15/route_stopped.txt`` the router's passes
and the last violation summary.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - R15
     - R12 (the box of 291.6 x 194.4 um)
   * - synthesis
     - 157,181 cells (the same netlist)
     - 157,181 cells
   * - utilization of the L at synthesis
     - 54.2% (``outline.txt``)
     - 53.6%
   * - placement, setup WNS, TNS at SS (placement estimate)
     - -15.3 ps, -0.119 ns
     - -32.5 ps, -1.105 ns
   * - clock trees, after repair
     - -1.89 ps, -0.012 ns; 2,202 hold buffers
     - -2.35 ps, -0.005 ns; 2,324 hold buffers
   * - global routing, first route
     - 207 overflows (168 on M6), 29.2% of resources used
     - 0 overflows, 27.8% used
   * - global routing, before the timing repair
     - -239.3 ps on 1,830 endpoints; 630 slew violations repaired by 910
       buffers
     - -126.6 ps on 1,484 endpoints; 361 slew violations, 412 buffers
   * - after global routing and its repairs
     - -97.5 ps, TNS -3.27 ns; 57 gcells still over capacity, 53 of them
       within 10 um of the notch's inner corner
     - -59.7 ps, TNS -1.76 ns; 0 overflows
   * - detailed routing
     - 56,652 violations after the first pass, 676 after the fourth, then
       327, 326, 322, 311, 311, 209, 207, 207, 207 and 190; stopped
     - 56,941, then 296 after the fourth pass and 0 after the 18th
   * - stage time
     - global routing 101 minutes; detailed routing stopped after 71
     - 45 and 47 minutes

The worst path after global routing (``build/srlr/global_route/timing.rpt``)
runs from ``u_box.ctx_sq[2][10]``, an SDFHx1 whose output carries 38.6 fF at
430.9 ps of slew, through a NOR2x1 of 202.8 ps, to ``ctx_vsq[2][20]``; the
last slew repair of the stage had left that net over the limit.

The checks that CI runs on the placement passed on R15's placement database
(``make ci-flow`` in the same clone: utilization over the L 59.4%, the
floorplan and scan targets with the outline at 289.980 x 193.320 um, aspect
1.50, the checks' bad-input cases caught, and ``signoff run --early``), and
the scan flush test passed on it for all 17 chains.

What the corner shows, and what is not known
--------------------------------------------

The global router's overflow after the stage's repairs (57 gcells over
capacity, ``build/srlr/global_route/congestion.rpt``) sits where the detailed
router's violations sat: 53 of the 57 gcells lie within 10 um of the notch's
inner corner, between the row-buffer band's top (92.37 um) and the notch
(96.66 um), and around the corner itself. Some of them lie just inside the
notch, at capacity 0 with one net routed through (around (145.4, 96.9) to
(146.5, 98.6)). The row-buffer band ends 4.3 um below the notch, and the
channel between row buffers 3 and 4, where both memories' pins face each
other, opens northwards only into the slot between buffer 3's east edge
(142.28 um) and the notch's inner vertical edge (144.99 um). The same
geometry, shifted by under a micron with the larger box, stood in R12, whose
global routes had no overflow and whose router converged; R15's netlist is
the same and its placement differs.

Two probes were run on global placements of the same netlist, at 4 threads,
with the stage's layer adjustments and no repair (``global_route`` alone):

.. list-table::
   :header-rows: 1

   * - probe
     - overflows
     - where
   * - the present floorplan
     - 110
     - 92 of the gcells over capacity within (140, 90) to (160, 110)
   * - the row-buffer band 8.64 um below the notch instead of 4.32 um
     - 466
     - spread over (140, 90) to (170, 120)
   * - the present floorplan, the routing grid's origin moved to (0.21,
       0.33) um so that the notch's edges fall on gcell boundaries
     - 110, the same routes
     - the same

At global placement, before legalization, most of these overflows are gcells
inside the notch, at capacity 0, so those probes do not show what the
legalized, repaired placement of the run met, and they do not support the
lowered band. The cause of R15's corner congestion is therefore not
established. What is known: it comes with this outline and not with R12's,
the global router leaves it in place through the stage's repairs, and the detailed router then cannot clear it.

What was not done
-----------------

No ECO, final stage or sign-off ran on R15. No remedy for the corner was
tried on a legalized placement. The next step is a global routing of R15's
own clock-tree database (``build/srlr/cts/cts.odb``) as the probe does, with
and without a change at the corner (a wider slot between row buffer 3 and
the notch, or the band moved west), read at the gcells named above.
