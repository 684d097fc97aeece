R11: the first routed layout with no router violation
=====================================================

R11 is the second ``make signoff`` run. It started in a clean clone of
commit 27323aa (R10's flow and RTL, and the clock trees without dummy loads)
with an empty build folder. At global routing we found that R10's setup loss
came from the global router itself (below), so the run was stopped there,
the clone moved to commit ab6d609, and ``make signoff`` started again in the
same build folder. Synthesis, floorplan, placement and the clock trees were
kept, since their inputs had not changed. The run then went on from global
routing to the GDS. It carries the RTL of R10, not the two RTL fixes that came
after it (the COMMIT take at the parameter port and the abort before a pass's
first launch). Stages ran at 8 threads, the detailed router at 14.

R11 is the first layout that meets timing. Its router left no violation,
and ``signoff run signoff/srlr.toml --only
routing,drc,lvs,slack,electrical,parasitics,corners,clocks,rtl,equiv`` on
its final database gave::

    PASS  equiv        6 of 6 items passed, 199 s
    FAIL  lvs          7 of 8 items passed, 889 s
            fail pending/*: nothing fails under the pending row srlr:lvs: remove the row
    FAIL  electrical   13 of 14 items passed, 1488 s
            fail pending/*: nothing fails under the pending row srlr:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 1506 s
    FAIL  slack        36 of 37 items passed, 1512 s
            fail pending/*: nothing fails under the pending row srlr:slack: remove the row
    PASS  corners      11 of 11 items passed, 1513 s
    FAIL  drc          3 of 4 items passed, 1982 s
            fail pending/*: nothing fails under the pending row srlr:drc: remove the row
            note: 78360 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 2847 s
    FAIL  rtl          7 of 8 items passed, 3125 s
            fail pending/*: nothing fails under the pending row srlr:rtl: remove the row
            note: not a full proof: 70 of 67949 compare points rest on 20000 random cycles

    FAIL  routing      5 of 6 items passed, 3704 s
            fail pending/*: nothing fails under the pending row srlr:routing: remove the row
    figures: wire_length_um=9.788e+05 period_ns=0.943 setup_slack_ns=0.000142 hold_slack_ns=0.004372

Each FAIL above only reports that its pending row has nothing left under it,
so those rows are removed. The routing check reads the layout on two tile
grids. On the first (17 um) it marked 275 shapes, mostly Lef58EolKeepOut on
M3 and M4, and on the second (21 um) 60. The check passed, and the router
itself counted none.

Worst paths at sign-off (``runs/r11/worst_setup_ss.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func SS
     - +0.1 ps, ``u_box.ctx_sq[1][1]`` to ``u_box.ctx_vsq[2][66]``
     - +25.4 ps
   * - func TT
     - +150.4 ps
     - +14.5 ps
   * - func FF
     - +213.6 ps
     - +4.4 ps, ``u_sgr_filter.queue[3][6]``
   * - shift SS, TT, FF
     - +677.1, +763.8, +811.8 ps
     - +25.4, +14.5, +4.4 ps

The worst setup path launches at 418.3 ps and captures at 378.4 ps, both in
the self-guided tree: its launch is 40 ps late against its capture, as in
R9.

Global routing
--------------

R10 read -366.1 ps on its global routes before repair, against R9's -122.7,
and we had three suspects: the word-wise array mapping in synthesis, the
keep-out band at the notch corner, and the slew repair with margin. R11's
router log gave the cause. The region adjustment that was meant to keep
half the tracks free in the corner band underflowed on gcell edges that the
notch leaves with no tracks at all::

    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65534

Those 67 edges then offered 65,534 tracks each, and the derated resources came
out larger than the original ones (M2: 1,326,627 tracks, 2,325,975 derated,
"-75.33%" reduction). R10's congestion report showed the same inflated totals
(14.7 M against R9's 6.1 M). The router treated the corner as free, so routes
through the most crowded part of the self-guided unit were judged on false
capacity, and the overflow passes then pushed neighbouring nets onto long
detours. Commit ab6d609 removes the region adjustment; the rows keep the band.

Two trial copies at 3 threads each, one with the old array mapping and one
without the band, were stopped at global routing, because both still called
the region adjustment (with a zero reduction, which inflated the resources
in the same way) and so could not separate anything.

With the region adjustment gone, R11's resources equal R9's to within 0.1%
and the setup loss on the global routes came back to R9's range:

.. list-table::
   :header-rows: 1

   * - global routes
     - R9
     - R10
     - R11
   * - before repair
     - WNS -122.7 ps, TNS -36.9 ns
     - WNS -366.1 ps, TNS -73.0 ns
     - WNS -155.6 ps, TNS -30.3 ns
   * - setup repair
     - to -62.3 ps
     - stalled at -94.1 ps
     - to -29.3 ps (1,124 endpoints, 2,130 cells resized, 48 buffers)
   * - hold buffers at FF
     - 562
     - 659
     - 43
   * - after all repairs
     - WNS -63.7 ps, TNS -0.97 ns
     - WNS -139.7 ps, TNS -3.88 ns
     - WNS -29.6 ps, TNS -0.42 ns
   * - stage time
     - not recorded
     - 2 hours 21 minutes
     - 1 hour 14 minutes

The worst path before repair still shows detours in the self-guided box
sums: ``u_box.ctx_vsq[2][26]`` drives net ``_009442_`` to five loads whose
pins span 36.6 um (half perimeter), on a global route of 122.7 um, with
329 ps of slew. 173 signal nets have a route longer than twice their half
perimeter plus 10 um, most of them box-sum flip-flops whose output also
carries the scan connection to a flip-flop 20 to 30 um away.

Detailed routing
----------------

The router ran without a bound and converged in six passes, 1 hour 4
minutes with pin access, peak 24.7 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 52,286
     - 22 min
   * - 1
     - 8,316
     - 20 min
   * - 2
     - 6,731
     - 15 min
   * - 3
     - 172
     - 5 min
   * - 4
     - 29
     - 48 s
   * - 5
     - 0
     - 11 s

ECO stage
---------

The ECO stage (``flow/eco.tcl``, Vt swaps only for setup) ran on the routed
database's extracted parasitics. The router had left no violation, and the
extraction showed what the global routes had not: the worst path now ran
across the block, from ``sgr_out[11]`` in the self-guided unit's output
register to ``u_out_port.fifo_mem[36][1]``, with three gates of more than
100 ps each on long wires.

.. list-table::
   :header-rows: 1

   * - SS, func (flow's extraction)
     - routed, before the ECO
     - after the ECO and its routing
   * - setup
     - WNS -86.0 ps, TNS -1.195 ns, 145 endpoints
     - WNS +0.14 ps, TNS 0
   * - hold at FF, both modes
     - -8.1 ps, 171 endpoints
     - +4.4 ps
   * - slew over 320 ps
     - 1 pin (330.0 ps)
     - none (worst 289.4 ps)
   * - router violations
     - 0
     - 0

The repair swapped 215 cells to a faster Vt, which keeps their wires, put 31
buffers on 25 nets for slew (10% margin) and 196 hold buffers (5 ps margin).
456 nets were touched and 229 of them lost their wires. The incremental
router took 21 minutes (3,595, 284, 180, 6 and 0 violations, peak 28.6 GB).
The setup repair reached only +0.07 ps of its 5 ps margin on its own
estimate (``u_box.ctx_vsq[2][66]``, "Unable to repair all setup
violations"), and the new extraction gave +0.14 ps on the same endpoint, so
the flow's figure leaves no margin against sign-off's extraction.

Clock trees
-----------

The trees were built without dummy loads (commit 27323aa). The clock-tree
stage's setup repair closed (+0.07 ps, 699 cells resized, 610 of them to a
faster Vt) and its hold repair inserted 2,301 buffers (R10: 2,345).
On the extracted final layout (the project's clock report, ``runs/r11/clock_slow.rpt`` and
``clock_fast.rpt``) the ``clk`` registers' insertion delay at SS is 366.6 ps
on average with 94.4 ps of skew (R9: 94.3 ps), 70.0 ps at FF, and none of
the 158 port registers lies outside 47.2 ps of the mean. The self-guided tree
still arrives late: its registers average 386.4 ps at SS against 343.2 ps for
the free tree, and its two first branches differ by 22.5 ps (377.9 and
400.4 ps). Balancing the gated trees with the free one is not done.

What was not run
----------------

R11 is not a complete ``make signoff``. The build folder was reused from
global routing on, and only ``signoff run signoff/srlr.toml --only
routing,drc,lvs,slack,electrical,parasitics,corners,clocks,rtl,equiv`` ran on
the final database, beside the project's own checks: the full run with
``--record`` takes about 80 minutes and could not end in its session. The
bench, coverage, mutants, gate-level simulation, crossings, power grid, IR
drop, power and the remaining sign-off checks were not run on R11's
netlist and layout, and ``runs/signoff.csv`` still holds R9's figures. The
power report (``make power``) reads the full run's activity and was not run.
R11's RTL is that of commit 5c3ccc5, before the two RTL changes of 8c89b0a
and 01f0fa5.

``runs/r11/stages.txt`` holds the stage figures.
