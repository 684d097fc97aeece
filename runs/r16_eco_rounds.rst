R16: ECO rounds on R14's routed database
========================================

R16 takes the ECO rounds (``flow/eco_rounds.sh``, ``flow/eco.tcl``) to the
routed ECO database of R14, the release run (see "R14: the release run"),
whose sign-off missed setup by 49.5 ps and the slew limit on one pin. It is a
trial of the rounds on a routed, extracted layout, and not a ``make
signoff``: its rounds were started by hand from a probe script, each on the
database and extraction of the one before, and its final stage and sign-off
ran on the chosen round's database in a clean clone of commit d958070 with
R12's synthesis (the netlist that R14's stages were built from). The outline
is therefore R14's, 291.6 x 194.4 um, and the die-area goal fails as in R14.
Stages ran at 8 threads and the detailed router at 14, except round 1, which
ran at 6 and 6 beside R15.

Rounds
------

.. list-table:: ECO rounds, each on the extraction of the round before (``runs/r16/stages.txt``)
   :header-rows: 1

   * - round
     - repair
     - nets touched
     - detailed routing, violations by pass
     - new extraction: setup at SS, hold, pins over a limit
   * - (R14's ECO)
     - 
     - 
     - 
     - -49.45 ps, +1.65 ps, 1 (``_258340_/A``, 341.8 ps)
   * - 1 (scripts of commit 18de456)
     - 3 slew buffers on 5 nets; 21 cells resized (18 Vt swaps, 3
       size-ups) and pin swaps (+5.1 ps on the repair's estimate); 8 hold
       buffers
     - 53
     - 1,157; 77; 31; 5; 5; 0
     - -7.76 ps, +5.09 ps, 1 (``_258340_/A``, 342.3 ps)
   * - 2 (commit d958070)
     - repair_design reported 2 nets and changed no cell; one buffer for
       the slow load ``_258340_/A``, halfway between it and its driver,
       77 um away; 2 cells resized (1 Vt swap, 1 size-up) and pin swaps
       (+5.1 ps on the estimate)
     - 18
     - 124; 20; 7; 1; 1; 0
     - -3.87 ps, +5.10 ps, 0
   * - 3 (commit d958070)
     - pin swaps on 5 cells (+5.1 ps on the estimate)
     - 10
     - 14; 1; 0
     - -4.90 ps, +5.10 ps, 0
   * - 3 again, on round 2's database: a 15 ps setup margin and the
       changed nets estimated from the placement (commit fc2e322's
       settings)
     - 427 Vt swaps, 46 size-ups, pin swaps on 5 cells (+15.0 ps on the
       estimate); no hold buffer
     - 93
     - 4,814; 278; 160; 3; 0
     - +1.49 ps, +4.89 ps, 0

Each round's routing converged in its first attempt; no pin without access
point (DRT-1231) came up in any of them. The slew miss that R14's sign-off
reported was closed by the slow-load buffer of round 2: ``repair_design``
judged the net on its own estimate (wire load models, EST-0027) and found no
violation at that pin in either round. Setup gained 41.7 ps in round 1 and
3.9 ps in round 2, and lost 1.0 ps in round 3.

Every round's repair reached +5.1 ps on its own estimate, and the extraction
after its routing read 13 ps (round 1), 9 ps (round 2) and 10 ps (round 3)
less. The worst path after rounds 1 and 3 is the same one,
``u_sgr_filter.queue_head[0]`` to ``u_box.ctx_sq[3][55]``; it launches through
``clkbuf_1_0_0_sgr_clk`` at 411.8 ps and captures through
``clkbuf_1_1_0_sgr_clk`` at 355.9 ps, 56 ps of skew inside the self-guided
tree against the path. Its arrival moved by 2.9 ps over the three rounds. In
these sessions the resizer estimates the nets that it changes with wire load
models (EST-0027), since no placement or global-route estimate is set up
beside the extracted parasitics, so its estimate of a resized or swapped cell
is optimistic, and the rounds stall a few ps short.

Round 3 was worse than round 2. The stage as run here took the last round;
``flow/eco_rounds.sh`` now keeps the best round instead, and the first final
stage and sign-off of R16 read round 2's database.

Since every round lost 9 to 13 ps between the repair's estimate and the new
extraction, the third round was run again on round 2's database with a setup
margin of 15 ps and with ``estimate_parasitics -placement`` ahead of reading
the extraction, so that the resizer estimated the nets it changed from the
placement rather than from wire load models (no EST-0027 warning in that
session). It swapped 427 cells to a faster Vt and sized up 46, and the new
extraction met setup at +1.49 ps with hold at +4.89 ps and no pin over a
limit: the goals of the rounds. The flow now runs its later rounds so
(``ECO_LATER_SETUP_MARGIN``, commit fc2e322); its first round has not yet run
with the placement estimate. A second final stage and sign-off read this
round's database (below).

Sign-off
--------

``signoff run signoff/srlr.toml --record -j 11`` on R16's final database
(in the clone of commit d958070, with that commit's ``signoff/pending``) gave
**SIGNOFF FAIL**: 24 checks passed; electrical failed, and slack and goals
were open under their pending rows (``runs/r16/signoff_record.txt``)::

    FAIL  electrical   13 of 14 items passed, 784 s
            fail pending/slew/*/SS: nothing fails under the pending row srlr:electrical:slew/*/SS: remove the row
    OPEN  slack        35 of 36 items passed, 795 s
            fail setup/func/SS: -0.003872 ns (at least 0), u_sgr_filter.u_box.ctx_sq[1][1]$_DFFE_PP_/QN to u_sgr_filter.u_box.ctx_vsq[2][90]$_DFFE_PP_/D; 3 of 44679 endpoints miss, by 0.006675 ns in all
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 56687 (at most 56060)
    SIGNOFF FAIL srlr (not signed off): 24 passed; failed: electrical; open: slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

So no pin is over a slew, capacitance or fanout limit any more, and the
electrical check failed only because the pending row for the slew miss was
still listed; the row has been removed since. Setup misses by 3.9 ps on 3
of 44,679 endpoints (TNS -6.7 ps), the figure of the flow's own extraction
after round 2. The worst path (``runs/r16/worst_setup_ss.txt``) runs from
``u_box.ctx_sq[1][1]`` to ``u_box.ctx_vsq[2][90]`` inside the self-guided
tree's branch ``clkbuf_1_1_0_sgr_clk``; it launches at 408.4 ps and captures
at 344.4 ps (late and early derates), 64 ps against it. Hold is +5.1 ps at
FF. Routing, DRC, LVS, IR drop, power, clocks and every function check
passed, as in R14. The recording run wrote R16's figures to the clone's
``runs/signoff.csv``; the committed file is still R14's, since R16 is not a
``make signoff``.

The project's own checks that read the final database were run on it from a
script in the clone (``own.sh``, as ``scripts/signoff.sh`` runs them, without
the flow): scan flush of all 17 chains, floorplan and scan targets, SLVT share
and the window-advance loop on the extracted layout passed; the clock report
failed on its first run because the script had not made its report folder,
and passed when run again with it. The reset, latency and view checks and the
power report were not run on R16.

Second sign-off
---------------

The final stage was run again on the database of the third round with the
15 ps margin, and ``signoff run signoff/srlr.toml --record -j 11`` ran on it
in the clone moved to commit fabbbe1, whose ``signoff/pending`` no longer
lists the slew row, with the slack row left out as well, since the round's
extraction had met setup (``runs/r16/signoff_record_second.txt``)::

    PASS  electrical   13 of 13 items passed, 675 s
    PASS  slack        36 of 36 items passed, 681 s
    PASS  routing      5 of 5 items passed, 1663 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 56687 (at most 56060)
    SIGNOFF OPEN srlr (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is met at +1.5 ps and hold at FF at +4.9 ps, both as the flow's
extraction gave them, with no pin over a limit. Every other check passed,
and only the die area of R14's outline stays open. The project's own checks
on this final database, from the same script as before, passed: scan flush
of all 17 chains, floorplan and scan targets, SLVT share (16.0% of cells),
the window-advance loop (+48.0 ps) and the clock report (``clk`` skew
84.8 ps at SS and 61.5 ps at FF, no port register outside 47.2 ps of the
mean). The layout pictures in ``runs/r16/`` are of this database.

What was not done
-----------------

R16 is not a ``make signoff`` and carries R14's outline, so it cannot be a
sign-off of the block; its reset, latency and view checks and the power
report were not run on it. The first round of the ECO has not run with the
placement estimate, and no run has taken the present flow from an empty
build folder through the rounds. The clock trees were not changed.
