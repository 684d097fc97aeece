Clock-tree balance trial: the gated trees against the free tree
===============================================================

This is a trial of the clock-tree stage alone. It ran on the placement of
commit ccc5b1f (the synthesis, floorplan, global placement and placement
databases of the R12 build, copied unchanged) with the balancing step
described below, at 4 threads, and every figure below is at placement
parasitics. It was not part of any routed run: the trial's tree was not
routed, extracted or signed off.

R11's extracted layout showed the self-guided unit's gated tree
(``sgr_clk``) arriving 43.2 ps after the free ``clk`` tree at SS (386.4
against 343.2 ps mean insertion), with its two first branches 22.5 ps apart,
and the worst setup path (``u_box.ctx_sq[1][1]`` to ``ctx_vsq[2][66]``)
launching 40 ps after its capture on two branches of that tree. We looked
for the cause on R12's clock-tree database and on R11's own databases before
and after routing.

How the trees are built
-----------------------

The clock pin's wire gets one repeater. Below it the builder makes a small
tree of its own for the three clock gates (``u_sgr_gate``, ``u_core_gate``,
``u_wiener_gate``, each an ``ICGx2_ASAP7_75t_R``) and a register tree
(``clk_regs``) for the free registers. Each gate's output gets its own tree.
The self-guided tree is the deepest: 10,940 registers over a region of 196 x
81 um, seven buffer levels below its gate, against five or six for the 7,729
free registers. The builder's latency balancing (``CTS-0033``) then evens
out the trees' mean arrivals at SS on the placement estimate by adding delay
ahead of the earlier trees. It uses its root buffer (``BUFx24``) for this,
about 22 to 25 ps a step, and put nine of them in R12: four ahead of the
register tree, three ahead of the branch to the core and Wiener gates and
two more ahead of the Wiener gate. The self-guided gate hangs directly on a
leaf of the gates' tree, so that tree sets the target and the others are
padded in whole steps. That left the free tree 11.9 ps early at SS and the
Wiener tree 18.3 ps early (R12 baseline below).

Where R11's 43 ps came from
---------------------------

On the placement estimate the balance was already close. The project's clock
report on R11's own clock-tree database gives 11.0 ps between the
self-guided and free trees and 0.1 ps between the self-guided first
branches. Routing and extraction added the rest:

.. list-table:: R11, SS, mean insertion delay (clock report)
   :header-rows: 1

   * - tree
     - clock-tree stage, placement estimate
     - final layout, extracted
   * - free ``clk`` (7,360 registers)
     - 370.9 ps
     - 343.2 ps
   * - ``core_clk`` (2,001)
     - 369.7 ps
     - 348.5 ps
   * - ``sgr_clk`` (10,944)
     - 381.9 ps
     - 386.4 ps
   * - ``sgr_clk`` first branches
     - 381.9 and 381.8 ps
     - 377.9 and 400.4 ps
   * - Wiener (587)
     - 373.2 ps
     - 353.3 ps

We read the late arrival at each tree level in both databases. Counted from
the first buffer's input, the free tree came out 11 ps faster after
extraction, and the self-guided tree 23 ps slower. On the self-guided path
the wire into the gate's clock pin went from 5.5 to 15.5 ps, the gate itself
from 31.7 to 38.5 ps (its routed load), and the next three levels gained 1
to 3 ps of wire delay each. Most of the gain sits on the first branch
``clknet_1_0_0_sgr_clk`` (+18.6 ps, against -4.0 ps on the other). That is
the western half of the tree, which clocks the box sums (2,297 of its
registers are in ``u_box``), where R11's record found signal nets detouring
on the global routes. We have not traced that branch's routed clock wires,
so the detour is a likely cause, not a shown one.

So about 11 ps of R11's gap was already there on the estimate, where the
builder's step size leaves it and the clock-tree stage can see it, and about
32 ps arises in routing, which that stage doesn't see.

The balancing step
------------------

The step is kept beside this record as a patch against the flow
(``runs/cts_balance_trial/balance_step.patch``); it is not in the flow, and
no routed run carries it. With it, the clock-tree stage measures each tree's mean insertion delay at SS on
the placement estimate after the memories are hung on the tree, and adds a
buffer ahead of the root of every tree that is more than
``CTS_BALANCE_TOLERANCE`` (5 ps) before the latest one: ahead of the gate's
clock pin for a gated tree, ahead of the register tree's root buffer for the
free one. Each buffer is tried in every size of ``CTS_BUFFERS`` and kept in
the size that brings the tree's mean nearest the latest tree's, and only if
that is nearer than without it. This happens before the constraints are read
again, so the port budgets are taken from the balanced tree, and before
timing repair. The stage measures late arrivals with the 5% derate, so its
own figures differ from the clock report's by 1 to 2 ps::

    clock tree core_clk: mean 395.1 ps, 10.1 ps before the latest
      clkbuf_balance_02358 (BUFx12_ASAP7_75t_SL) ahead of u_core_gate.u_icg/CLK: -9.3 ps before the latest
    clock tree sgr_clk: mean 405.3 ps, 0.0 ps before the latest
    clock tree u_wiener_gate.clk_out: mean 386.6 ps, 18.7 ps before the latest
      clkbuf_balance_12359 (BUFx12_ASAP7_75t_SL) ahead of u_wiener_gate.u_icg/CLK: -1.2 ps before the latest
    clock tree clk_regs: mean 390.1 ps, 15.2 ps before the latest
      clkbuf_balance_22360 (BUFx12_ASAP7_75t_SL) ahead of clkbuf_regs_0_clk/A: -5.3 ps before the latest

The step took 9 of the stage's 27 minutes, since each trial size
re-estimates the parasitics and updates timing on the whole design.

The builder's own options were judged by reading and not run.
``-balance_levels`` is obsolete in this OpenROAD (R10's record).
``-distance_between_buffers`` and ``-sink_clustering_levels`` change how the
trees are buffered, not the step size of the latency balancing.

Results
-------

Clock reports (``make clock-reports`` on each ``cts.odb``, placement
parasitics) are in ``runs/cts_balance_trial/``. The baseline is R12's
clock-tree database, built by the same flow without the step at 8 threads.

.. list-table:: Clock trees, mean insertion delay and skew at the registers
   :header-rows: 1

   * - tree
     - baseline SS
     - balanced SS
     - baseline FF
     - balanced FF
   * - free ``clk`` (7,729 registers)
     - 365.2 ps
     - 384.6 ps
     - 241.7 ps
     - 254.2 ps
   * - ``core_clk`` (2,001)
     - 365.6 ps
     - 384.3 ps
     - 240.7 ps
     - 253.0 ps
   * - ``sgr_clk`` (10,940)
     - 377.1 ps
     - 377.1 ps
     - 248.8 ps
     - 248.8 ps
   * - Wiener (587)
     - 358.8 ps
     - 377.5 ps
     - 237.7 ps
     - 249.8 ps
   * - self-guided against free
     - +11.9 ps
     - -7.5 ps
     - +7.1 ps
     - -5.4 ps
   * - spread of the four tree means
     - 18.3 ps
     - 7.5 ps
     - 11.1 ps
     - 5.4 ps
   * - free first branches
     - 366.4, 363.5 ps
     - 385.8, 382.9 ps
     - 242.5, 240.5 ps
     - 255.0, 253.0 ps
   * - self-guided first branches
     - 379.6, 373.5 ps
     - 379.6, 373.5 ps
     - 250.6, 246.2 ps
     - 250.6, 246.2 ps
   * - all ``clk`` registers
     - 371.2 ps mean, 47.8 ps skew
     - 380.5 ps mean, 47.5 ps skew
     - 245.1 ps mean, 35.4 ps skew
     - 251.2 ps mean, 35.4 ps skew
   * - port registers outside the band (47.2 ps)
     - 0 of 158
     - 0 of 158
     - 0 of 158
     - 0 of 158

The trees below the roots came out the same in both runs (each tree's
earliest, mean and latest register moved by the same amount), so every
change above is the shift of a whole tree. The skew that remains is the free
tree's own: its first branch ``clknet_1_1_0_clk_regs`` spreads over 47.5 ps
at SS. Mean insertion rose by 9.3 ps at SS and 6.1 ps at FF, since the
earlier trees are padded to the latest. The memories move with their trees.
The row buffers' clock pins, on ``core_clk``, moved from between 394.8 and
412.9 ps to between 413.4 and 431.6 ps, and the context store's from 374.7
to 394.1 ps. The A/B stores stayed at 411.4 to 411.9 ps.

.. list-table:: Clock-tree stage after repair (cts/timing.rpt, cts.log, cts/area.rpt)
   :header-rows: 1

   * - figure
     - baseline
     - balanced
   * - setup WNS, TNS at SS
     - -2.35 ps, -4.89 ps
     - -3.09 ps, -11.44 ps
   * - hold WNS at FF
     - +6.29 ps
     - +4.87 ps
   * - hold buffers
     - 2,324
     - 2,400
   * - cells, area
     - 169,937, 25,695.8 um2
     - 170,015, 25,701.9 um2

We ran the baseline stage again at 4 threads on the same placement, to
compare at one thread count. Its timing and area reports are identical to
R12's at 8 threads, so the differences above come from the balancing step.
The stage took 19.5 minutes there against 27 with the step. The 76 extra
hold buffers (3.3%) and the 6.6 ps of TNS come with moving three trees by
about 19 ps against the self-guided one.

The stage's worst setup path after the change runs from the free register
``ev_valid`` (launch clock 409.0 ps with the late derate) to
``u_box.ctx_sq[2][57]`` in the self-guided tree (capture clock 348.4 ps with
the early derate). Its launch and capture clocks part after the first
repeater, at about 70 ps, so the 5% derates act on about 340 ps of launch
clock and 280 ps of capture clock, and reconvergence credits back only 8.1
ps. Balancing the means does not remove that.

A faster clock gate
-------------------

The self-guided tree can also be made earlier instead of padding the
others. ``ICGx4_ASAP7_75t_SL`` is 10 to 16 ps faster than
``ICGx2_ASAP7_75t_R`` at SS by the Liberty tables (10 ps input slew, 3 to
6 fF of load). We ran the stage once more with all three gates swapped to it
ahead of the tree builder and the balancing step kept, from a copy of the
stage script outside the repository. The builder again put nine delay
buffers at the root, the self-guided tree came out 12.1 ps earlier, and the
step then added buffers only ahead of the core and Wiener gates:

.. list-table:: Faster gates with the balancing step, against the balancing step alone
   :header-rows: 1

   * - figure
     - balanced
     - faster gates and balanced
   * - free, core, self-guided, Wiener mean at SS
     - 384.6, 384.3, 377.1, 377.5 ps
     - 365.2, 372.4, 365.0, 366.8 ps
   * - spread of the tree means at SS
     - 7.5 ps
     - 7.4 ps
   * - self-guided first branches at SS
     - 379.6, 373.5 ps
     - 367.5, 361.4 ps
   * - all ``clk`` registers at SS
     - 380.5 ps mean, 47.5 ps skew
     - 365.8 ps mean, 51.0 ps skew
   * - free, core, self-guided, Wiener mean at FF
     - 254.2, 253.0, 248.8, 249.8 ps
     - 241.7, 249.3, 244.7, 246.5 ps
   * - all ``clk`` registers at FF
     - 251.2 ps mean, 35.4 ps skew
     - 244.1 ps mean, 36.9 ps skew
   * - port registers outside the band, SS and FF
     - 0 and 0 of 158
     - 0 and 0 of 158
   * - setup WNS, TNS at SS after repair
     - -3.09 ps, -11.44 ps
     - -2.35 ps, -5.16 ps
   * - hold WNS at FF, hold buffers
     - +4.87 ps, 2,400
     - +7.68 ps, 2,397
   * - cells, area
     - 170,015, 25,701.9 um2
     - 170,012, 25,701.7 um2

With the faster gates the tree means are about as close as with the
balancing step alone (7.4 and 7.6 ps apart at SS and FF, against 7.5 and
5.4 ps), the mean insertion is 5.4 ps below the baseline's instead of 9.3 ps
above it, and setup comes back to the baseline's WNS. The gate is
instantiated by name in the RTL wrapper (``srlr_clock_gate``), so the swap
is not committed: it would have to be made there or be shown to pass the
equivalence check, and neither was done. Its clock reports are kept beside
the others (``clock_*_faster_gates.rpt``).

What was not done
-----------------

Neither the balanced tree nor the one with faster gates was routed. Whether
the self-guided tree still comes out about 32 ps late on an extracted
layout, as in R11, is not known, and no routed run carries either change.
Nothing here was checked by the ``signoff`` command, and its equivalence,
clock and slack checks were not run on these databases. The trial used
R12's placement, whose RTL has the two changes made after R11 (8c89b0a and
01f0fa5), so R11's figures and this trial's are not from one netlist. The
late self-guided branch of R11 was not traced in its routed wires.
Balancing the trees on the global routes, where the detours are first seen,
was not tried.
