Croaker-SRLR release notes
==========================

Release 1.3
-----------

Release 1.3 is a new layout of the block from RTL whose recovery from
malformed streams and whose context writeback of narrow passes have been
mended, with release 1.2's COMMIT change folded in. Its layout is run R22 of
the flow of commit 2f54447 on the RTL of commit c5bf14d, signed off by ``make
signoff RELEASE=1`` at commit 2f54447 ("R22: release 1.3 with fewer cells,
re-balanced clock trees and useful skew", section "Release 1.3 signed
off").

Changes against release 1.1:

.. list-table::
   :header-rows: 1

   * - change
     - effect for the SoC
   * - the parameter port holds a FRAME_FIRST header back while a taken set
       waits and a newer COMMIT is pending (release 1.2's change)
     - PENDING clears within 25 ns of each such header's acceptance; the
       port then takes other words at half rate ("Croaker-SRLR interface",
       Ordering rules)
   * - each pass's upscaled context is matched to its own pass
     - the first restored row of a tail pass after a narrow last slice (1 to
       8 source columns) is exact, and such a slice can no longer stop the
       block under backpressure
   * - an error drops only the stripe that holds the faulty word or beat
     - a stripe before it comes out whole, its tail pass included, and the
       stripes after it come out whole even when they follow at once
   * - an abort frees a table release that was still counting down, clears
       a half-built context writeback and loses no context read
     - no stop after an error near a slice's end, and no wrong left context
       in the next stripe
   * - a unit word in place of a header is queued as a dropped slice before
       the header behind it
     - the stray pixel slice is dropped, not paired with the next header
   * - the input port checks every row as it enters and cuts a faulty slice
       with a poison beat
     - STREAM for a malformed row below the stripe, before any beat is
       computed from it, and a one-row stripe with a lost ``cdef_eol`` no
       longer stops the block without an error bit

The RTL of c5bf14d also holds every other stage of five delay lines
inverted and registers the self-guided boundary job choice a stage early;
neither changes what the block does at its ports.

Where release 1.3 stands:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - function
     - the 23 recovery and narrow-slice runs pass, and the sign-off's
       function checks pass (bench 16 of 16, coverage 98.68% and 97.58%,
       mutants 28 of 30 and 15 of 20); slice cycles 4,659 at 2:1
   * - layout
     - routed clean by the flow (R22) with four ECO rounds; setup +5.4 ps
       at SS, hold +5.0 ps at FF, IR drop 2.74% against 3%
   * - sign-off
     - SIGNOFF PASS srlr at record (28 checks) and at release (29 checks,
       the record check 23 of 23); the project's own checks 15 of 15
   * - ``signoff/pending``
     - no row
   * - hand-off views
     - ``make views`` on R22's final database (GDS, LEF clipped to the L,
       Liberty at SS and FF, netlists, SPEF, one SDC per mode), built and
       read back in the release run; they are built, never committed
   * - known limits
     - thin setup and hold margins (above) and no ATPG patterns. The fourth
       ECO round ran on its own on R22's build folder after the stage had
       stopped at three rounds; R23, the full flow from an empty folder at
       2f54447, gave the same final DEF, netlist and timing report

Release 1.2
-----------

Release 1.2 was to be release 1.1's layout with one functional ECO, the
COMMIT change above. It was not released: its first ECO database failed the
sign-off's electrical check on one item (R20), and the fixed patch was not
signed off before the recovery faults above called for new RTL. The change is
part of release 1.3's RTL. The ECO's scripts, patches and sign-off
configuration are kept in ``eco/release-1.2/`` and run as they stand at
commit a13d5b7 (``make eco-final``), outside the build and CI.

Release 1.1
-----------

Release 1.1 hands the signed-off Croaker-SRLR hard macro (``srlr_top``, flat
on ASAP7 at 1.06 GHz, RTL of commit 01f0fa5) to chip integration. It was
built by run R17: ``make signoff`` in a clean clone of commit 81f7fe8 with an
empty build folder ran the flow to GDS, with the ECO rounds, the project's own
checks and the recording sign-off. ``make signoff RELEASE=1`` at commit
a7b3167 then ran on R17's build folder, whose stages were all up to date (the
commits after 81f7fe8 change only the pending list and the specification's
text), with the project's checks, the views, ``signoff run
signoff/srlr.toml --record``, the power report and ``signoff run
signoff/srlr.toml --release`` (see the run record "R17: the fixed outline
routed, and ``make signoff`` from an empty build folder"). The release commit
is a7b3167. How the SoC connects and clocks the block is described in
"Croaker-SRLR integration notes", whose figures are R17's.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - verdict of ``signoff run signoff/srlr.toml --record``
     - SIGNOFF PASS srlr: 28 checks passed, the lock compared
   * - verdict of ``signoff run signoff/srlr.toml --release``
     - SIGNOFF PASS srlr: 29 checks passed, the comparison with the recorded
       figures among them (23 of 23)
   * - run and commit
     - R17: flow of commit 81f7fe8, release commit a7b3167, RTL of commit
       01f0fa5; final database SHA-256 e67edd8b (in the views' ``MANIFEST``)
   * - project's own checks (``make signoff RELEASE=1``)
     - 14 of 14 passed: scan flush and the broken-chain case, four-state
       reset, latency, floorplan and scan targets, utilization, SLVT share,
       the window-advance loop, the views, the clock report, the power report
       and both sign-off runs
   * - outline
     - 289.98 x 193.32 um (56,058.9 um2), the box fixed at RTL freeze; the
       notch from (144.99, 96.66) to the northeast corner

The hand-off items are those of release 1.0 below, built by ``make views``
from R17's final database into ``build/srlr/views/``, never committed.

Open items and margins of release 1.1:

.. list-table::
   :header-rows: 1

   * - item
     - figure (R17)
     - note
   * - setup at SS, func
     - +1.3 ps, worst ``u_sgr_filter.fa_info[56]`` to
       ``ctx_r1_above[1][0]``; TT +134.2 ps, FF +199.4 ps
     - met with no margin; the path launches 41.7 ps after it captures
       inside the self-guided clock tree
   * - hold at FF
     - +4.9 ps
     - flat timing at the top can read hold inside a block a few
       picoseconds worse than the block alone
   * - static IR drop
     - 2.75% (VDD) against 3%
     - at row buffer 3
   * - PENDING after a deferred COMMIT (``commit_deferred``)
     - up to about 8 us against the interface's 25 ns, in one case found by
       reasoning and reached by no bench run
     - two FRAME_FIRST headers waiting in the parameter FIFO, the second
       claiming a new COMMIT
   * - memory models
     - typical-only, no layout
     - the kit's example memories stand in for the SoC's; every figure that
       rests on them is an estimate
   * - ATPG
     - no patterns, fault coverage unknown
     - not run; the scan flush test shows that every chain shifts

Changes since release 1.0: the floorplan takes the box fixed at RTL freeze
(289.98 x 193.32 um instead of R14's 291.6 x 194.4 um), so pin positions, the
notch and the supply straps moved (13 VDD and 14 VSS straps); the keep-out band
at the notch's inner corner is 5 um wide and the row buffers stand 6.48 um
below the notch; the ECO stage runs in rounds on the routed layout's
extraction. The RTL is unchanged. Release 1.0's three failing checks (setup,
one slew pin, die area) pass.

Release 1.0
-----------

Release 1.0 hands the Croaker-SRLR hard macro (``srlr_top``, flat on ASAP7 at
1.06 GHz) to chip integration. It was built by run R14: ``make signoff
RELEASE=1`` in a clean clone of commit 89ab26c, which ran the flow to GDS,
the project's own checks, ``signoff run signoff/srlr.toml --record``, the
power report and ``signoff run signoff/srlr.toml --release``. The stages up
to detailed routing were kept from run R12, whose build folder R14 reused
because their inputs had not changed (see the run records "R12: the current
RTL routed, and the ECO stage stopped by the router", "R13: the ECO with
every signal net routed again" and "R14: the release run"). The release
commit is 89ab26c. The commits after it up to b558271 add R14's records and
documents and the pending rows of its three failing checks, and change no
input of the flow. Later commits change the flow (the outline fixed at RTL
freeze, the ECO in rounds; see the run records "R15: the fixed outline, and
the router held at the notch's inner corner" and "R16: ECO rounds on R14's
routed database"); release 1.1 above was made from them. How the SoC connects and clocks the block is described in
"Croaker-SRLR integration notes".

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - verdict of ``signoff run signoff/srlr.toml --record``
     - SIGNOFF FAIL: 24 checks passed; slack, electrical and goals failed
   * - verdict of ``signoff run signoff/srlr.toml --release``
     - SIGNOFF FAIL: 25 checks passed (the comparison with the recorded
       figures among them, 23 of 23); slack, electrical and goals failed
   * - run and commit
     - R14: flow of commit 89ab26c, RTL of commit 01f0fa5; final database
       SHA-256 074db60d (in the views' ``MANIFEST``)
   * - project's own checks (``make signoff``)
     - all passed: scan flush and the broken-chain case, four-state reset,
       latency, floorplan and scan targets, utilization, SLVT share, the
       window-advance loop, the views and the clock report

The block is **not signed off**. The views below are handed over from R14's
final database, the best routed database of the current RTL, with the open
items listed.

Hand-off items
~~~~~~~~~~~~~~

Every view is built from R14's final database by the Makefile (``make
views``) and none is committed. The views are written to
``build/srlr/views/`` with a ``MANIFEST`` that names the database, its
SHA-256 and the commit, and the layout to ``build/srlr/final/``.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - notes
   * - layout
     - ``views/srlr_top.gds`` (``final/final.gds``)
     - the ten memories are empty cells under their own names
       (``fakeregfile_64x64``, ``fakeregfile_128x64``, ``fakeram_256x64``),
       because their models have no layout; the SoC's memory layouts replace
       them
   * - abstract
     - ``views/srlr_top.lef``
     - class BLOCK, 289.98 x 193.32 um, clipped to the L so that the notch
       is free on every layer; signal pins on M4 and M5 at their edges,
       supply pins on M9
   * - timing models
     - ``views/srlr_top_ss.lib``, ``views/srlr_top_ff.lib`` and their
       ``_min.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 25 C), functional mode, from the
       extracted parasitics, each written in a session with only its own
       corner loaded and from the SDC without driving cells; the memories
       inside are typical-only, so the memory paths are estimates
   * - netlists
     - ``views/srlr_top.v``, ``views/srlr_top_pwr.v``
     - the final netlist without and with supply pins; the plain one leaves
       out taps, fillers and decaps
   * - parasitics
     - ``views/srlr_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one extraction from the kit's single rule set, under each corner's
       name
   * - constraints
     - ``views/srlr_top_func.sdc``, ``views/srlr_top_shift.sdc``
     - one SDC a mode, with the clock tree's reference pins resolved
   * - reference model
     - ``model/``, ``tests/cases/``
     - ``make model-check`` runs it on the committed cases
   * - documents and run records
     - ``doc/``, ``runs/``
     - specification, interface, integration notes, design review and the
       record of each run

Open items
~~~~~~~~~~

Each has its figure and cause in ``signoff/pending`` at the release commit.

.. list-table::
   :header-rows: 1

   * - item
     - figure (R14)
     - cause
   * - setup at SS, func (``srlr:slack``)
     - -49.5 ps on 17 of 44,679 endpoints, TNS -0.188 ns, worst
       ``u_box.ctx_vsq[2][72]`` to ``ctx_a[99]``; TT and FF met
     - the ECO's incremental routing took the repair's +5.0 ps to -49.5 ps;
       the path launches 78 ps after it captures on two branches of the
       self-guided clock tree. A second repair round reached +5.1 ps on its
       estimate and has not been routed.
   * - slew at SS (``srlr:electrical``)
     - one pin, ``_258340_/A``, at 341.8 ps against 320 ps
     - a net that the ECO's routing laid again after its slew repair
   * - die area (``srlr:goals``)
     - 56,687 um2 against 56,060 um2
     - the floorplan derives the box from the synthesized area, and commit
       01f0fa5 (369 flip-flops) grew it to 291.6 x 194.4 um
   * - PENDING after a deferred COMMIT (``commit_deferred``)
     - up to about 8 us against the interface's 25 ns, in one case found by
       reasoning and reached by no bench run
     - two FRAME_FIRST headers waiting in the parameter FIFO, the second
       claiming a new COMMIT
   * - memory models
     - typical-only, no layout
     - the kit's example memories stand in for the SoC's; every figure that
       rests on them is an estimate
   * - ATPG
     - no patterns, fault coverage unknown
     - not run; the scan flush test shows that every chain shifts

Changes since the previous release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the first release.
