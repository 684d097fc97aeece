R14: the release run
====================

R14 ran ``make signoff RELEASE=1`` in a clean clone of commit 89ab26c, with
an empty HOME and R12's build folder. The content stamps of synthesis,
floorplan, placement, clock trees, global routing and detailed routing
matched their inputs, which the commits since R12 leave unchanged, so make
kept those stages from R12 (see "R12: the current RTL routed, and the ECO
stage stopped by the router") and the run started at the ECO stage at 15:02
UTC. The ECO stage is the one that R13 called for (see "R13: the ECO with
every signal net routed again").
From there it ran every stage to GDS, the project's own checks, ``signoff run
signoff/srlr.toml --record``, the power report and ``signoff run
signoff/srlr.toml --release``. Stages ran at 8 threads and the detailed
router at 14. The RTL is that of commit 01f0fa5, the last RTL change.

R14 is therefore not a ``make signoff`` from an empty build folder: its
stages up to detailed routing are R12's, which started from one.

``signoff run signoff/srlr.toml --record`` on R14 gave **SIGNOFF FAIL**:
24 checks passed, and slack, electrical and goals failed::

    FAIL  electrical   11 of 13 items passed, 1012 s
            fail slew/func/SS: 1 pins over; worst _258340_/A 0.3418 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _258340_/A 0.3418 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 1031 s
            fail setup/func/SS: -0.049452 ns (at least 0), u_sgr_filter.u_box.ctx_vsq[2][72]$_DFFE_PP_/QN to u_sgr_filter.ctx_a[99]$_DFFE_PP_/D; 17 of 44679 endpoints miss, by 0.1884 ns in all
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 56687 (at most 56060)
    SIGNOFF FAIL srlr (not signed off): 24 passed; failed: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release run that followed the power report, ``signoff run
signoff/srlr.toml --release``, gave the same verdict on the same three checks,
and its comparison with the figures just recorded passed::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL srlr (not signed off): 25 passed; failed: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/r14/signoff_record.txt`` and ``signoff_release.txt`` hold the two runs'
output. The project's own pending row ``commit_deferred`` covers no check of the
signoff command, and no check failed under it. ``make signoff`` ended with
"12 passed, 2 failed" (the two sign-off runs).

The project's own checks of ``make signoff`` all passed: scan flush of all 17
chains (1,328 to 1,331 flip-flops on ``clk``, 775 on ``hclk``) and the
broken-chain case (the flush failed on chain 5 alone), four-state reset,
latency (12 cycles over 252 pairs, bound 12), floorplan and scan targets,
utilization over the L (58.8% placed), SLVT share (15.8% of cells), the
window-advance loop (+48.0 ps on the extracted layout), the views (every view
read back, the three broken abstracts failed the abstract check) and the
clock report. The sign-off run took 48 minutes at 11 jobs.

``runs/r14/stages.txt`` holds the stage figures, collected by
``python3 scripts/stage_figures.py`` from the build folder; the stages up to
detailed routing are those of ``runs/r12/stages.txt``.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - R14
   * - design, bench, coverage, mutants
     - pass: 16 of 16 bench items; lines 98.97%, branches 98.08%; mutants 27
       of 30 (90%, bar 85%) and 14 of 20 in control logic (70%, bar 70%), with
       nine survivors listed in the report
   * - gatesim, equiv, rtl
     - pass: 24 of 24 gate-level runs; the final netlist proved equal to the
       synthesized one; against the RTL 22,769 of 22,845 registers' next
       states proved and 76 of 69,044 compare points simulated for 20,000
       random cycles in 64 runs with no difference
   * - size, structure, crossings, placement, macros, grid
     - pass: 157,181 synthesized cells (148,412 without buffers and ties,
       limit 150,000)
   * - routing, drc, lvs
     - pass: 0 opens, 0 shorts, 0 rule violations, 1,030,238 um of wire; no
       marker of a judged rule on 120 of 600 windows; LVS 7 of 7
   * - power, ir
     - pass: 128.6 mW at TT on the workload (67.1 mW of it the memories'
       Liberty); VDD 19.4 mV (2.78%), VSS 18.3 mV (2.62%)
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup at SS -49.5 ps (17 endpoints, TNS -0.188 ns); TT +132.4,
       FF +196.8 ps; hold +24.1 (SS), +13.7 (TT), +1.7 ps (FF), both modes
   * - electrical
     - fail: ``_258340_/A`` 341.8 ps at SS (limit 320 ps) in both modes; TT
       297.6 ps, FF 277.4 ps
   * - goals
     - fail: die area 56,687 um2 (at most 56,060); slice cycles 4,659 (at
       most 4,900)

ECO stage
---------

The repair reproduced R12's and R13's figures (``runs/r14/stages.txt``): 55
slew buffers, Vt swaps to -44.4 ps, the size-up to -13.3 ps, pin swaps in
the buffer-removal and pin-swap steps to +5.0 ps, and 111 hold buffers to
+5.0 ps. 543 nets were touched, 9 more than by the cell test alone, from the
pins that the swaps moved; their 377 wires were removed.

.. list-table::
   :header-rows: 1

   * - routing attempt
     - result
   * - 1
     - pin access for 5,060 pins, then the first pass stopped at 80 to 90%
       (9,862 violations) with DRT-1231 on
       ``u_sgr_filter.u_box.ctx_vsum[2][52]$_DFFE_PP_/SE``, as in R12
       (``runs/r14/eco_route_attempt1.txt``)
   * - 2
     - the wires of the nets of that cell and of its neighbours within 2 um
       were removed too (255 more); the router converged in five passes
       (14,044; 1,583; 1,047; 140; 0) in 16 minutes, peak 25.1 GB, with no
       antenna violation

On the new extraction setup was -49.5 ps (TNS -0.188 ns), hold +1.7 ps at
FF, and one pin at 341.8 ps of slew (``runs/r14/worst_setup_after_eco.txt``);
the sign-off's own extraction gave the same figures. The worst path
(``runs/r14/worst_setup_ss.txt``) runs from ``u_box.ctx_vsq[2][72]``, which
the size-up had made an SDFHx4, through an INVx5 that takes 107.1 ps at
10.6 fF, to ``ctx_a[99]``. It launches at 426.8 ps through
``clkbuf_1_0_0_sgr_clk`` and captures at 348.3 ps through
``clkbuf_1_1_0_sgr_clk``: 78 ps of skew inside the self-guided tree, against
the path. So the incremental routing of the touched nets and of the failed
pin's neighbourhood cost 54 ps on the worst path, where R11's ECO (Vt swaps
only, 229 wires removed) had kept the worst slack where its repair put it
(+0.07 ps on the estimate, +0.14 ps extracted).

A probe of a second repair round on R14's ECO database and its extraction
(``runs/r14/eco_round2_probe.tcl`` and ``.txt``, no routing) found 5 slew
violations within the margin (3 buffers), and took setup from -49.5 ps to
-0.8 ps with the Vt swaps, to +1.8 ps with the size-up and to +5.1 ps with
the pin swaps: 21 cells resized in all (17 to 18 of them Vt swaps) and pin
swaps on a few cells (repair_timing reported 12 after the first steps and 3
in the last), far fewer changes than the first round's 938 resized cells. A second ECO round on the routed
ECO database, with its own incremental routing, is the next step; it was not
run, since a further routing and sign-off did not fit in the time left.

Clock trees
-----------

On the extracted final layout (``runs/r14/clock_slow.rpt`` and
``clock_fast.rpt``) the ``clk`` registers' insertion delay at SS is 359.2 ps
on average with 84.7 ps of skew (R11: 366.6 and 94.4 ps), 61.4 ps at FF, and
none of the 158 port registers lies outside 47.2 ps of the mean at either
corner. The self-guided tree's registers arrive at 378.0 ps on average
against 338.3 ps for the free tree, and its two first branches at 373.2 and
385.0 ps. The memories' clock pins arrive at 346.5 to 407.0 ps at SS.

Outline
-------

The floorplan stage derives the box from the synthesized cell area at the
target utilization (``flow/floorplan.tcl``). The COMMIT take of commit
01f0fa5 added 369 flip-flops, and R12's synthesis came to 19,862.6 um2, so
the box grew from R9's 289.98 x 193.32 um to 291.6 x 194.4 um: 56,687 um2,
over the 56,060 um2 that the limits hold as the outline's goal. At the
fixed box, R14's placed cells would fill 59.4% of the L. Fixing the box in
the floorplan stage changes every stage after it, so it waits for the next
full run.

Power
-----

``make power`` on R14's final database (``runs/r14/power.rst``), in mW with
the memories' allowance included:

.. list-table::
   :header-rows: 1

   * - figure
     - SS / TT / FF, workload
     - SS / TT / FF, idle
   * - total
     - 122 / 128 / 149
     - 42.3 / 41.8 / 48.7
   * - clock network
     - 23.9 / 26.1 / 36.1
     - 10.2 / 10.6 / 14.6
   * - self-guided unit
     - 22.8 / 25.1 / 29.1
     - 0.626 / 0.299 / 0.281
   * - memories
     - 67 / 67 / 67
     - 20.1 / 20.1 / 20.1
   * - leakage
     - 4.25 / 1.72 / 1.56
     - 5.15 / 1.84 / 1.63

The power step took 34 minutes, most of it the build of the idle bench.

What was not run
----------------

R14 reused R12's stages up to detailed routing, so it is not a ``make
signoff`` from an empty build folder; R12 was one. The second ECO round was
probed on R14's database but not routed or signed off.
