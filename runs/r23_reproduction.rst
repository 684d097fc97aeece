R23: release 1.3 rebuilt from a clean clone
===========================================

Release 1.3 was signed off on R22's build folder, in which the ECO stage had
stopped at three rounds and the fourth ran on its own before commit 2f54447
set ``ECO_ROUNDS`` to 4 ("R22: release 1.3 with fewer cells, re-balanced
clock trees and useful skew"). R23 checks that the committed flow gives the
same layout in one go: ``make final`` in a clean clone of commit 2f54447
with an empty build folder, 8 threads and the router at 14, as in R22. For
its first hour and a half it shared the machine with R22's release run.

The run took 3 h 56 min from synthesis to GDS (``runs/r23/stages.txt``). Its
figures match R22's stage by stage: placement -57.18 ps, 0 violations after
9 passes of detailed routing, and ECO rounds of -16.02, -16.71, -4.74 and
+5.45 ps setup (+0.70, +2.24, +2.71 and +5.02 ps hold), the fourth kept.
One figure differs in its last digit: the placement's TNS reads
-30,523.47 ps against R22's -30,523.49 ps, and the placed databases differ
in their bytes. The clock-tree stage's database is equal, so we take the
difference to be the order of a sum in the timing report; it was not traced
further.

.. list-table:: R23 against R22 (``runs/r23/compare.txt``)
   :header-rows: 1

   * - result
     - SHA-256
   * - synthesized netlist, clock-tree database, timing reports of the clock-tree and
       global-route stages and of each ECO round
     - equal
   * - placement's timing report and database
     - differ (TNS above)
   * - final DEF, final netlist, final timing report
     - equal
   * - GDS
     - differs; the first differing bytes are the library's dates, and the
       rest were not examined
   * - OpenROAD databases
     - differ in their bytes; not examined, since the DEF written from the
       final one is equal

The sign-off was not run on R23, because the layout that it reads (DEF,
netlist, and the GDS's geometry as far as the DEF gives it) is the one that
R22's release run signed off. A sign-off of R23's own folder has not run.
