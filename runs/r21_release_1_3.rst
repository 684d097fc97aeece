R21: release 1.3, the mended RTL laid out from scratch
=====================================================

Release 1.2's RTL returned wrong pixels after narrow last slices and did not
recover from several malformed streams that the interface says it drops. The
faults sit in the slice control and the input port, so they are mended in
the RTL and the block is laid out again by the full flow rather than patched
on release 1.1's layout. R21 is that RTL, its tests, and the layout run.

The RTL
-------

The bench got a run for each fault first (``tests/recovery/run.sh``, 23
runs). On the RTL of commit abe9799 (release 1.1 with release 1.2's COMMIT
change folded in) 21 of them fail, and on the RTL of commit c504b71 all 23
pass:

.. list-table::
   :header-rows: 1

   * - run
     - abe9799
     - cause
   * - ``short_chroma_slice``
     - 6 wrong beats, the first row of the Cb and Cr tail passes
     - the context writeback took the copy pass's result as pass 0's
   * - ``short_luma_slice_credits``
     - 90 wrong tail beats
     - a pass held by credits launched its last pair in the cycle of the
       previous pass's result, and the one want was overwritten
   * - ``short_chroma_slice_random_1`` to ``_3``, ``short_luma_slice_random_3``
     - wrong beats (6 to 175)
     - the same
   * - ``short_luma_slice_random_1``, ``_2``
     - pass
     - these seeds never let a pass launch that early
   * - ``next_stripe_type3``, ``next_stripe_stray_word``, ``next_stripe_early_eos``
     - luma stripe 0 cut (448, 2,242 and 272 beats lost)
     - an error of the next stripe aborted the pass engine's stripe
   * - ``release_plane3``, ``release_order``, ``table_release``
     - hang, 3,568 and 8,672 pixel beats not taken
     - the abort overwrote a table release that was still counting down
   * - ``abort_in_capture``, ``abort_in_writeback``
     - Cr stripe 0's second slice wrong from its first row
     - the abort left a captured source half, which later writebacks paired
       with the next row's upscaled half
   * - ``stray_word_before_header``
     - Cb stripe 0 wrong in all 812 beats of its first slice
     - the header behind a lone unit word was taken before the stray slice
       was queued
   * - ``lower_row_early_eos``, ``one_row_stripe_lost_eol``
     - every beat taken, nothing returned, watchdog; no error bit in the
       second
     - rows below the stripe were not checked as they entered, and their
       eos was not counted by the drain
   * - ``lower_row_lost_eol``
     - 67 beats computed from misparsed rows, then a hang
     - the same
   * - ``abort_kill``
     - the stripe before loses its last 11 beats
     - the kill took the previous stripe's tail results too
   * - ``abort_context``
     - hang in the next stripe
     - a load cleared the context read counts with a read in flight
   * - ``abort_kept_slice``
     - the next stripe cut after its first slice
     - an error of the last slice set the drop state that the next stripe's
       headers met

The mends are in commit f555bb3 (slice control, input port, output port)
and c504b71 (source window). Each pass's last token carries a mark, and the
writeback takes only a result with its mark, into one of two places. Every
descriptor and token carries a two-bit stripe number, and each error acts
only where its stripe is: the pass engine, the waiting slice, the slice in
set-up, the header engine's drop state and the output port's kill. An abort
gives a pending table release at once and clears the writeback. No context
read is issued in a pass's start or load cycle. The input port checks each
row against the slice's first one, replaces a faulty beat by a poison eos
and drops the rest of the slice, and a slice takes its lower-row buffer with
its first beat. The window takes nothing from the FIFO after an eos: in the
first trial of the input port's cut, ``lower_row_lost_eol`` still failed,
because the cycle between the poison's pop and the abort took the next
stripe's first beat.

The first trial of the mends also showed that the old ``short_row`` run's
sink rule (wait for ``irq`` and 500 quiet cycles, then jump to the next
stripe) cannot follow a block that starts the next stripe at once; the sink
now takes the faulty stripe as a prefix until a beat equals the next
stripe's first beat.

Other checks on the same RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - unit tests (``tests/unit/run.sh``)
     - all pass. The configuration crossing's test failed its eight seeds on
       release 1.2's RTL: its error case left ``stream_fault`` set for the
       cases after it, which then saw no hold, as the interface says after an
       error. The test now resets the core after that case and checks that
       the hold stays off until ``rst_n``
   * - four-state reset check (``tests/reset_x/run.sh``)
     - RESET X PASS
   * - input-to-row-buffer latency
     - LATENCY PASS: 12 cycles for all 252 measured pairs, the bound 12
   * - ``signoff run signoff/srlr.toml --only lock,design,bench,coverage,mutants``
     - bench 16 of 16; slice cycles 4,659 at 2:1 (goal at most 4,900), 2,496
       at 1:1; coverage 98.67% of lines and 97.57% of branches; mutants 28 of
       30 and 15 of 20 in control logic, survivors in the specification's
       "Surviving mutants"
   * - reference model on every case (``make model-check``)
     - passes, and the committed cases equal their generator's output

The layout
----------

``make final`` from an empty build folder, at 8 threads and the router at
14, on the RTL of commit c504b71 with the flow of release 1.1 unchanged
(``runs/r21/stages.txt``). An earlier start on the RTL of f555bb3 was
stopped in global routing when the window's eos block changed the RTL.

.. image:: r21/routed_layout.png

.. list-table::
   :header-rows: 1

   * - stage
     - R21
     - R18 (release 1.1 rebuilt)
   * - synthesis
     - 158,928 cells (128,877 without buffers and ties), 20,050.1 um2
     - 157,181 cells, 19,862.6 um2
   * - placement, SS, estimate
     - WNS -26.17 ps, TNS -1.15 ns
     - -27.53 ps, -0.15 ns
   * - after the clock trees
     - WNS -12.06 ps; 2,306 hold buffers
     - -2.00 ps; 2,334 hold buffers
   * - global routing
     - no overflow (27.9% of resources, M2 51.1%); -42.75 ps after the
       stage's repairs
     - no overflow
   * - detailed routing
     - 0 violations after 16 passes, 26 min 31 s, 24.8 GB peak
     - 0 violations after 17 passes, 24 min 9 s
   * - route stage's extraction, SS
     - -59.72 ps, one pin over the slew limit
     - -89.2 ps (R17)
   * - ECO round 1 (kept)
     - -31.12 ps setup, +2.29 ps hold at FF, no electrical violation
     - -12.0 ps
   * - ECO round 2
     - -46.92 ps, +3.00 ps
     - +1.32 ps, +4.87 ps (kept)
   * - ECO round 3
     - -47.90 ps, +5.01 ps
     - not run
   * - final, fill excluded
     - 174,097 cells, 26,102.6 um2 with the memories, 62.1% of the L
     - 61.3% of the L

The ECO rounds did not close setup, and the stage kept round 1. Its worst
path (``runs/r21/worst_setup_ss.txt``) runs from
``u_sgr_filter.info[3][45]`` to ``u_sgr_filter.ctx_seen[1]`` inside the
self-guided unit's gated clock tree: the capturing leaf sees the edge 79 ps
before the launching one, 32 ps of which come back as reconvergence
pessimism, so the tree's unbalanced branches cost the path about 47 ps. Round
2 then rerouted 95 nets, and the extraction moved the worst path to the box
sums (``u_box.ctx_sq[2][1]`` to ``u_box.ctx_vsq[2][21]``, 26 cells, all
SLVT but the end point) at -46.9 ps; round 3 swapped Vt only and read -47.9
ps. The rounds only swap Vt and size cells, so neither path can gain much
there. The same gated tree gave release 1.1's worst path (41.7 ps of skew
against it in R17). The next step is a clock-side fix in the self-guided
tree, balanced branches or useful skew by buffers on the capturing leaves,
judged at the clock-tree stage, not more ECO rounds.

The sign-off of this layout has not run in full. A run of its layout checks
(``runs/r21/signoff_partial.txt``: ``signoff run signoff/srlr.toml --only``
with every check but the function checks, gate-level simulation, the RTL and
equivalence checks, DRC, IR drop and power) gave SIGNOFF FAIL with 13
checks passing, LVS, routing, electrical, crossings, structure and the
constraints among them. It failed on:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -31.1 ps, the flow's path, 41 of 44,991 endpoints missing
       by 0.50 ns in all; hold met at every corner (+2.3 ps worst)
   * - clocks
     - port skew at SS on ``clk``: 59 of 173 port registers lie more than
       47.15 ps from the mean arrival, the worst 49.5 ps early
       (``u_unit_seq.in_word[61]``); release 1.1 had none of its 157 outside
   * - size
     - 150,150 synthesized cells without buffers and ties against at most
       150,000; release 1.1 had 148,412
   * - goals
     - the die area of 56,059 um2 passed; the slice-cycle goal erred only
       because ``--only`` left the bench out (the function checks measured
       4,659)

The project's own checks on the final database passed: scan flush of all 17
chains, the floorplan targets (L of 42,044.2 um2, aspect 1.50, 62.1% at the
end), utilization at placement (59.9%), SLVT share (15.4% against 25%) and
the window-advance loop (+96.9 ps on the extracted layout).

So release 1.3 needs another layout run with three fixes: the self-guided
gated tree balanced at the clock-tree stage, the port registers of ``clk``
brought within 5% of the period again, and more than 150 cells fewer in
synthesis.
