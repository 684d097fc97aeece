R18: release 1.1 rebuilt from its own files
===========================================

A change to a released block is made as an ECO on its signed-off database,
so that database must come back from the committed files alone. R18 is
``make final`` and then ``make signoff RELEASE=1`` in a clean clone of
commit 8ebdabf (RTL of 01f0fa5, flow of release 1.1), with an empty build
folder and an empty HOME, at 8 threads (the router at 14).

The database came back exactly. Its final database has SHA-256 e67edd8b,
the same as release 1.1's ``MANIFEST``, and every figure in
``r18/stages.txt`` equals R17's except elapsed times and memory peaks.
The detailed router took the same number of passes with the same
violation counts (52,306 in pass 0, 0 after pass 16), and the ECO rounds
ended at +1.32 ps setup and +4.87 ps hold, as in R17.

.. list-table::
   :header-rows: 1

   * - figure
     - R17 (release 1.1)
     - R18
   * - final database SHA-256
     - e67edd8b
     - e67edd8b
   * - detailed route, elapsed
     - 27 min 1 s
     - 24 min 9 s
   * - setup after ECO round 2 (SS)
     - +1.32 ps
     - +1.32 ps
   * - hold after ECO (FF)
     - +4.87 ps
     - +4.87 ps

The recording sign-off run on R18's database gave
``SIGNOFF PASS srlr: 28 passed`` (``r18/signoff_record.txt``), with setup
+1.3 ps, hold +4.9 ps, die area 56,058.9 um2 and power 128.1 mW, and the
same eight mutant survivors as R17. The lock holds no locked limits file
on this machine, and the lock check passed on what it holds.

The release run of the same ``make signoff RELEASE=1`` gave
``SIGNOFF PASS srlr: 29 passed`` (``r18/signoff_release.txt``), and all 14
of the project's own steps passed (``r18/make_signoff.txt``: scan flush and
broken chain, four-state reset, latency, floorplan targets, utilization,
SLVT share, the one-cycle loop, views, clock trees, power and both sign-off
runs).
