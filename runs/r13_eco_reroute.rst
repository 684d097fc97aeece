R13: the ECO with every signal net routed again
================================================

R13 ran ``make signoff RELEASE=1`` in a clean clone of commit 5f922c3, with
an empty HOME and R12's build folder (see "R12: the current RTL routed, and
the ECO stage stopped by the router"). The content stamps of synthesis to
detailed routing matched their inputs, which 5f922c3 leaves unchanged, so
make kept those stages from R12 and the run started at the ECO stage at 13:50
UTC. Commit 5f922c3 had added the buffer-removal and pin-swap steps to the
ECO's setup repair and removed the wires of every signal net after the repair
(the clock nets kept theirs), so that the router routed them all again along
their global routes.

The repair gave the probe's figures (``runs/r13/stages.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew, capacitance, fanout
     - 55 buffers on 59 nets, 7 cells resized
   * - setup by Vt swaps, size-up, buffer removal, pin swaps
     - -44.4, -13.3, -5.6 and +5.0 ps on the repair's estimate (774 Vt
       swaps, 135 cells sized up, and pin swaps)
   * - hold at FF, both modes
     - 111 buffers, to +5.0 ps
   * - routing
     - 534 nets touched, 163,566 wires removed. Pin access was computed again
       for 5,060 pins only (7 minutes); the router then converged in 17
       passes (56,621; 6,461; 4,093; 219; 17; then 5 to 2 until the last
       pass) in 40.6 minutes, peak 28.7 GB, with no violation and no antenna
       violation.

On the new extraction setup had fallen to -196.4 ps (TNS -4.664 ns), hold was
-0.14 ps at FF, and one pin had 626.1 ps of slew against the 320 ps limit,
the scan input of ``u_box.ctx_vsq[2][72]``. The worst path
(``runs/r13/worst_setup_after_eco.txt``) starts at ``u_box.ctx_vsum[2][50]``,
whose output takes 264.7 ps at 46.05 fF (the cell's limit is 46.08 fF), and
its first load, an INVx1, takes 175.0 ps: the router had given that net, and
others, long detours. R9's ECO trial had seen the same when it routed 1,915
nets again (``_007145_``: 49.5 to 241.5 um). Routing every signal net again
cost far more than the 7 ps that a smaller block had shown.

The final stage wrote its database and GDS, and the run was stopped at 15:00,
before the sign-off, because the layout missed setup by 196 ps. Commit
89ab26c routes only the nets that the repair changed again, now including the
nets whose pins changed (a swapped pin, a load moved to a new buffer), in a
session of its own, and handles the stop that R12 met: when the router names
a pin without access point, the wires of that cell's nets and of its
neighbours' within 2 um are removed too and the routing runs again, at most
five times. R14 is that run.
