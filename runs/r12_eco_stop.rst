R12: the current RTL routed, and the ECO stage stopped by the router
====================================================================

R12 is the third ``make signoff`` run and the first on the current RTL (commit
01f0fa5, the COMMIT take at the parameter port). It started in a clean clone
of commit 5baaf69 with an empty build folder and an empty HOME, as
``make signoff RELEASE=1``, at 11:12 UTC. Stages ran at 8 threads and the
detailed router at 14. It reached detailed routing with no violation, and
then its ECO stage stopped in its own routing. R13 and R14 went on from R12's
routed database (see "R13: the ECO with every signal net routed again" and
"R14: the release run").

An earlier start of the same run, on commit ffe23d9 in another build folder,
was cut off by a machine shutdown during its detailed routing. Its stages up
to global routing gave the same figures as R12's, since the flow repeats
exactly at a fixed thread count; the commits between ffe23d9 and 5baaf69
changed only the ECO stage (the size-up step) and run records.

``runs/r12/stages.txt`` holds the stage figures (the ECO figures there are
those of the stage's second start, which was stopped; the first start's are in
``runs/r12/eco_first_run.txt``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (SS, func)
     - database written (UTC)
   * - synthesis
     - 157,181 standard cells, 19,862.6 um2 (22,032 flip-flops, 3 clock
       gates); Vt L / R / SL 15.0 / 73.4 / 11.7% of cells
     - 11:16
   * - floorplan, global placement
     - --
     - 11:16, 11:22
   * - placement and its repair
     - WNS -32.54 ps, TNS -1.105 ns (placement estimate)
     - 11:36
   * - clock trees and their repair
     - WNS -2.35 ps, TNS -4.89 ps; 734 cells resized (618 to a faster Vt),
       2,324 hold buffers at FF
     - 11:45
   * - global routing and its repair
     - 0 overflow (M2 51.5% used). Setup repair to -40.8 ps (1,484
       endpoints, 1,936 resized, 38 buffers), 358 hold buffers, 119 slew
       buffers on 64 nets; after all repairs WNS -59.71 ps, TNS -1.757 ns
       (R11: -29.6 ps, -0.42 ns)
     - 12:30
   * - detailed routing
     - 0 violations after 18 passes (56,941; 10,008; 8,531; 296; 14; 7; then
       5 and 2 until the last pass); 47 minutes for the stage, of which the
       passes took 39; peak 24.3 GB
     - 13:17

The worst path on the global routes runs from ``u_box.ctx_sq[1][1]`` to
``u_box.ctx_vsq[2][90]``, inside the self-guided box sums, with its launch
clock (423.8 ps) later than its capture clock (360.1 ps) on two branches of
the self-guided tree (``clkbuf_2_3_0_sgr_clk`` against
``clkbuf_2_2_0_sgr_clk``) (``build/srlr/global_route/timing.rpt``).

ECO stage
---------

On the extracted parasitics of the routed database the worst setup slack was
-57.5 ps with a TNS of -3.578 ns (R11: -86.0 ps, -1.195 ns), hold at FF
-5.8 ps, and one pin over the slew limit (401.7 ps at ``_261838_/A``). The
worst path (``runs/r12/worst_setup_before_eco.txt``) runs from
``u_sgr_filter.queue_count[1]`` through a chain of fan-out buffers to
``u_box.ctx_sq[3][78]``. Its launch clock arrives at 411.6 ps through
``clkbuf_1_0_0_sgr_clk`` and its capture clock at 344.8 ps through
``clkbuf_1_1_0_sgr_clk``: 66.8 ps of skew inside the self-guided tree, against
the path.

The stage's repair (``runs/r12/eco_first_run.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew, capacitance, fanout
     - 55 buffers on 59 nets, 7 cells resized
   * - setup by Vt swaps
     - 318 endpoints; 774 swaps, to -44.4 ps
   * - setup by size-up
     - 135 cells sized up and 3 pin swaps, to -13.3 ps on
       ``u_box.ctx_vsq[2][90]`` (4 endpoints, TNS -13.8 ps); "Unable to
       repair all setup violations"
   * - hold at FF, both modes
     - 105 endpoints; 111 buffers, to +5.0 ps
   * - routing
     - 534 nets touched, 368 wires removed; pin access for 5,060 pins (7
       minutes). The router stopped at 90% of its first pass (9,746
       violations) with ``[ERROR DRT-1231] Pin
       u_sgr_filter.u_box.ctx_vsum[2][52]$_DFFE_PP_/SE does not have access
       point``.

The cell ``u_box.ctx_vsum[2][52]`` was not changed by the repair, so the
stage had left its nets' wires in place. The size-up step had also swapped
the pins of three cells, and a swapped pin keeps its cell and location while
its wire ends at the other pin, which the stage's test for changed cells
(footprint, location, orientation) does not see.

A probe on R12's routed database (``runs/r12/eco_moves_probe.tcl`` and
``.txt``, no routing) repeated the stage's repair and reproduced its figures
(774 Vt swaps to -44.4 ps, the size-up to -13.3 ps), then tried three further
move sequences on what was left: the buffer-removal step removed no buffer
and reported pin swaps (-5.6 ps), the pin-swap step reached +5.0 ps (the
stage's margin, worst endpoint ``u_in_port.fifo_mem[2][18]``), and gate
cloning found nothing left to repair. Commit 5f922c3 adds the buffer-removal
and pin-swap steps to the ECO stage and removes the wires of every signal net
after the repair, so that the router routes them all again along their
global routes; the clock nets keep their wires unless the repair touched
them. R13 showed that routing every signal net again costs setup, and commit
89ab26c went back to incremental routing.

A probe of R11's routed database (``runs/r12/eco_sizeup_probe.tcl`` and
``.txt``), made before R12 started, had led to the size-up step: there the
Vt swaps reproduced R11's ECO (215 swaps, +0.065 ps), and the size-up sized
up two cells and reached +5.15 ps.

Sign-off
--------

``signoff run signoff/srlr.toml --record --release`` stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so a release needs a run of its own after the recording run. Commit 5f922c3
makes ``make signoff RELEASE=1`` run them one after the other, with the power
report between them.

The project's own checks then ran beside the failed flow. Those that need the
final database called make targets that depend on it, and the first of them
started the failed ECO stage again, so the run was stopped at 13:45. Commit
5f922c3 makes every check that needs the final database fail at once when
the flow has failed. The checks that ran before that: the four-state reset
simulation and the latency test passed, the scan flush and the broken-chain
case failed for want of a final database.
