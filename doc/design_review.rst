Design review record
====================

The architecture plan was reviewed twice before and during the RTL work by
reading it against the requirements and working concrete cases through it.
Each finding below gives the failing case, the fix that the specification now
carries, and the test or run that covers it. The state column says what the
latest run of that test showed: the full sign-off of run R14 on the RTL of
commit 01f0fa5 (bench, coverage, mutants, gate-level simulation, timing and
layout), the unit tests in CI, and the layout runs R7 to R14 (see the run
records). R16's sign-off, on R14's database after further ECO rounds, and
R17's (``make signoff`` from an empty build folder, SIGNOFF PASS at ``srlr``)
gave the same results for every function check. A finding stays open until its test passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - DR1
     - high
     - 2:1, second slice, self-guided unit: the first restored column needs
       radius-2 A/B from six pixel columns of the previous slice on all seven
       window rows, which the row buffers no longer hold. A/B also span 130
       columns against 128 stored.
     - The self-guided unit keeps the left-context pixels of the seven window
       rows in flip-flops that rotate with the row buffers. The two A/B
       columns beyond the stored 128 are kept in flip-flops.
     - bench run ``sgr_edges`` (both frames) and ``workload``
     - passed
   * - DR2
     - high
     - Radius 1 weights A/B of three rows. Reading two stored rows for two
       columns a clock needs 108 bits a clock from a 64-bit port.
     - Radius-1 A/B of rows i and i+1 are computed in the pass; row i is
       stored and read back as i-1 in the next pass (54 bits a clock).
     - bench run ``workload``: ``slice_cycles`` within the 4,900-cycle goal
     - passed (4,659 cycles)
   * - DR3
     - high
     - Two self-guided units with sets 0 and 9 meet at column 64. Column 63
       needs A/B at column 64 under set 0, column 64 needs A/B at 63 under
       set 9. One stored value per column gives both wrong.
     - A time-shared boundary A/B unit computes the neighbour set's values for
       the two columns next to a unit edge; each output column uses only A/B
       of its own set.
     - bench run ``sgr_edges``: set 0 next to 9, set 10 next to 14, none and
       Wiener next to self-guided, inside a slice and across slices
     - passed
   * - DR4
     - high
     - 3840 columns at 2:1: the last slice restores up to column 3829 and
       columns 3830 to 3839 are never output.
     - A tail pass after each stripe's last slice re-upscales the kept source
       context with the right-edge clamp and restores the last columns.
     - bench runs ``frame_edges``, ``yuv_9to8``, ``workload``
       (``tail_cycles``)
     - passed (10-column tail at 2:1)
   * - DR5
     - high
     - 4:2:0 at 9:8: chroma has its own step and initial position. With one
       register set a Cb slice is filtered with luma phases.
     - Luma and chroma register banks; the slice header names the plane.
     - bench run ``yuv_9to8`` (Y, Cb, Cr interleaved by stripe)
     - passed
   * - DR6
     - high
     - The copy pass makes 69 passes a slice. With a two-entry input buffer
       the lower edge rows block the input for 64 cycles, and with 6-cycle
       row turns the budget has 6 cycles of margin.
     - An input FIFO of one source row, lower edge rows sent to the context
       store, row turns of at most 2 cycles, ``slice_cycles`` measured inside
       a stripe and ``tail_cycles`` apart.
     - bench runs ``workload`` and ``sustained_1to1``: slice cycles and the
       4K120 frame-cycle assertions
     - passed (7.36 M and 7.88 M cycles)
   * - DR7
     - medium
     - Software changes the step and then the tile edges of the next frame
       while the current frame runs. Live registers mix the two frames.
     - Staging registers, COMMIT into a shadow set, and the core takes the
       set only at a slice header marked first of a frame.
     - bench run ``commit``; ``small +reset=ahb`` and ``small +reset=core``
     - passed
   * - DR8
     - medium
     - LANES = 4 needs 4 source pixels a clock from 2-pixel beats and
       100 bits a clock from a 64-bit macro.
     - Pixel ports are LANES x 10 bits and memories are banked
       ceil(LANES / 2) ways. LANES = 2 is the built configuration.
     - trial synthesis record in the run records
     - LANES = 2 synthesized; see the run records
   * - DR9
     - medium
     - Port registers behind the idle clock gate arrive 70 to 80 ps after the
       mean clock arrival, outside the sign-off port skew window.
     - Port registers are never behind a clock gate and are balanced to the
       mean arrival; the clock root is near the southwest corner.
     - the clock report of each corner after the tree (``make
       clock-reports``); sign-off timing (clocks and ports) in ``func`` at
       every corner
     - passed: the clock report found no port register outside 47.2 ps of
       the mean at SS or FF in R7, R8 and on the extracted layouts of R9, R11
       and R14, and the sign-off check ``clocks`` passed on R14's routed
       layout (16 of 16 items, both modes, every corner)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R2-1
     - high
     - 9:8, 3840 columns: the last slice is 11 beats a row. Its two lower
       edge rows reach the context store while the previous slice still reads
       its own lower rows there.
     - The lower edge row area of the context store is double-buffered by
       slice parity, and the input holds ``cdef_ready`` low if the area it
       needs is still in use.
     - the input port's interlock unit test; the bench's ``yuv_9to8`` run has
       a narrow last slice, but the one-row input FIFO never lets its lower
       rows run far enough ahead to need the interlock
     - passed in the unit test
   * - R2-2
     - high
     - Luma, Cb and Cr slices interleaved slice by slice overwrite each
       other's left context in the context store.
     - The slices of one stripe of one plane arrive consecutively; a header
       of another plane or stripe before the stripe ends is an ORDER error.
     - bench run ``small +error=2``; ``yuv_9to8`` interleaves by stripe
     - passed
   * - R2-3
     - medium
     - Registers behind a clock gate whose enable is low during reset never
       see their synchronous reset and keep random valid bits.
     - Every clock-gate enable is forced on while reset is active and for 15
       cycles after it. The self-guided unit's gate follows the slices that
       use the unit and its 28-cycle drain; the unit sees only the pass
       starts and events of those slices, so it never takes part of a pass
       (commit 9b655f8, which removed the earlier 1,023-cycle hold).
     - gate-level simulation from random and all-ones starts (sign-off
       gatesim); four-state reset simulation; bench run ``clock_stop``
       (stopped self-guided clock between passes, slices and frames, and
       input pauses of 1,500 to 4,000 cycles)
     - four-state check passed. Gate-level simulation of the synthesized
       netlist first failed from a random start (``IRQ_STATUS`` read 0x3
       after reset, from a status word that the core never loaded), which
       commit 79f57cb fixed. On the frozen RTL the sign-off ``gatesim``
       check passed on R9's synthesized and final netlists, from three
       random starts and from all ones. The ``clock_stop`` run failed with
       46 wrong beats on a copy of the frozen RTL whose hold was cut to 8
       cycles, and passes with 9b655f8 (``signoff run --only design,bench``,
       16 of 16). On the RTL of 01f0fa5, which carries 9b655f8, the bench
       (16 of 16), the four-state reset simulation and gate-level simulation
       of R14's synthesized and final netlists from three random starts and
       from all ones (24 of 24) passed.
   * - R2-4
     - high
     - A second COMMIT while one is pending stalls the AHB fabric until the
       next frame starts, which may never come.
     - ``hreadyout`` is never held low. A COMMIT while pending completes at
       once, changes nothing and sets IRQ_STATUS.REJECTED.
     - bench run ``commit``; the register file's unit test
     - passed
   * - R2-5
     - medium
     - ``hresetn`` while a COMMIT is pending clears the request and the
       shadow set together, and the core may copy a cleared or torn set.
     - The shadow set has no reset, and after ``hresetn`` no new commit is
       accepted until the core's acknowledge has been seen low.
     - the register file's unit test; bench run ``small +reset=ahb``
     - passed
   * - R2-6
     - medium
     - 1:1, first slice: 57 restored columns make 29 beats and the last one
       holds one real pixel, which ``dst_`` cannot mark.
     - ``dst_keep`` marks the real pixels of each beat; rows are never packed
       across slices.
     - every bench run compares ``dst_keep``
     - passed

Review of the COMMIT change
---------------------------

Release 1.1 lets PENDING stay set up to about 8 us when a FRAME_FIRST header
claims a new COMMIT while the taken set of a one-slice frame still waits in
the parameter FIFO (``commit_deferred`` in ``signoff/pending``). The change
planned for release 1.2 removes the deferred claim: the parameter port holds
``lrp_ready`` low while a taken set waits and a new request is pending, so
the next FRAME_FIRST header is accepted only after the waiting frame has
started and then claims and copies at once. The plan was reviewed before any
patch was written, against the requirements, the specification's
"Configuration and status crossings" and the interface's "Parameters",
"Ordering rules", "Malformed streams", "Commit" and "Resets", by working the
COMMIT cases through it cycle by cycle. Nothing was simulated in the review.
The plan was revised after them, and where each finding stands in release 1.2
is given after the later reviews below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - C1
     - high
     - ``rst_n`` falls while the port accepts a FRAME_FIRST header with a
       COMMIT pending and no set waiting. The header claims and the
       acknowledge rises, but the same reset edge clears the FIFO, so the set
       never reaches ``cfg``. PENDING clears and the restarted frame runs on
       the old set. Release 1.1 has the same fault, and the planned hold
       makes it likely, since the waiting header is accepted at the first
       edge after the hold falls.
     - The claim also needs the core out of reset, so the request stays
       pending for the first FRAME_FIRST header after ``rst_n``, as the
       interface's "Resets" says.
     - none yet: needs a bench run with ``rst_n`` at that edge
     - fixed
   * - C2
     - high
     - Malformed stream: two stray unit words ahead of a waiting one-slice
       frame, a COMMIT pending, and a source that sends a slice's pixels
       only after its header is accepted. Each stray word drops a slice and
       uses up a pixel slice, so the waiting frame can start only after
       pixels that follow the held header. The port holds until ``rst_n``.
       Release 1.1 does not hang here.
     - Drop the hold once a stray word has been seen while a set waits, and
       defer that claim as release 1.1 does, with the late PENDING listed
       for that case; or state in the interface that a source must not hold
       pixels back until the parameters are accepted.
     - none yet
     - fixed
   * - C3
     - medium
     - The bench's ``commit`` run (three two-slice frames, each COMMIT
       written about 20 ns after the previous header) meets the hold at
       every frame boundary, for thousands of cycles, not only with
       one-slice frames as the plan said.
     - State the cost: with a full FIFO about one cycle a frame, because
       ``lrp_ready`` rises one edge later than before; measure it on a
       multi-frame run that commits ahead, and weigh the second taken set
       (363 flip-flops and about 1,100 cells) again.
     - none yet
     - measured
   * - C4
     - low
     - A header accepted without a claim while the hold rises can come up to
       four ``clk`` cycles (3.8 ns) after the COMMIT, not 2.8 ns.
     - Correct the figure; it is still inside the interface's 10 ns.
     - specification text
     - fixed
   * - C5
     - low
     - With each synchronizer missing its first edge, PENDING clears
       0.94 + 7.5 + 2.5 + 2.83 + 0.94 + 7.5 = 22.2 ns after the take, not
       18.1 ns as "Configuration and status crossings" says.
     - Give 22.2 ns, which leaves 2.8 ns against the interface's 25 ns.
     - the crossing's unit test (15.34 ns measured over eight seeds)
     - fixed
   * - C6
     - medium
     - A frame runs on set S0 while a one-slice frame's header has claimed S1
       and waits. ``rst_n`` moves S1 into ``cfg``, and a restart of the
       frame's stripe with STRIPE_FIRST but not FRAME_FIRST, which the
       interface allows, runs on S1. Release 1.1 behaves so too.
     - Say in the interface that after ``rst_n`` the last acknowledged set
       is in use.
     - none yet
     - documented
   * - C7
     - medium
     - No bench run reaches the failing case (two one-slice frames waiting,
       the second with a new COMMIT written after the first header).
     - A directed case with three one-slice frames, each COMMIT written just
       after the previous header, checked by the take check.
     - bench run ``commit_deferred`` (a two-slice frame, then two one-slice
       frames), outside the bench list; it fails on release 1.1
     - fixed

After the first review the plan held every parameter word while a set
waited, released the hold while the parser dropped words, and gated the
acknowledge of a copy on the reset edge. That plan and its patch got a second
review, and the revised plan (the release 1.2 patch ``eco/01-commit-hold.patch``)
a third, each by working the cases above through the patched RTL in
simulation with the bench, extra cases of the reviewer's own and the
crossing's unit test. The reviewers' extra cases and bench changes stay
outside the repository; the findings that they cover are marked "review run".

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 14 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - D1
     - high
     - The second plan's patch passed ``param_hold`` to the port but left
       ``lrp_ready`` as it was, so headers taken while a set waited never
       claimed and frame 2 of a case with four one-slice frames ran on frame
       1's set (3,201 wrong beats, PENDING never clear).
     - The hold acts on ``lrp_ready``.
     - ``commit_deferred`` behind ``commit`` in release 1.2's bench list
       (fails on a copy without the hold: watchdog at 9,016 of 11,576 beats);
       review run ``commit_one_slice``
     - fixed
   * - D2
     - medium
     - The crossing's unit test did not drive the new ports and failed on the
       patched RTL.
     - ``eco/02-bench-commit-deferred.patch`` drives them and checks a held
       header, ``rst_n`` with a waiting set, a header in the cycle the hold
       rises and a deferred claim after an error.
     - unit test ``cfg_cdc``, seeds 1 to 8, on the patched copy
     - fixed
   * - D3
     - high
     - Stray unit words ahead of a waiting one-slice frame and a source that
       sends a slice's pixels only after its header is accepted: once the
       parser left its drop state the hold came back and held the header
       whose pixels the waiting frame needed.
     - No hold after an error (``stream_fault``), see E1.
     - review run ``review_stray``
     - fixed
   * - D4
     - high
     - Holding every parameter word broke the ordering rule that the block
       takes the next slice's words while a slice is in work: a source that
       sends slice k's last pixels only after slice k+1's words are accepted
       hung.
     - Only FRAME_FIRST headers are held: while holding, ``lrp_ready`` rises
       only for a word offered and refused in the cycle before that is not
       such a header.
     - review run with that source and ``lrp_valid`` gaps
     - fixed
   * - D5
     - medium
     - The hold's release and the claim read the parser's drop state two
       cycles apart, so a header could pass with neither.
     - One flag, ``stream_fault``, drives both.
     - review run ``review_type3``
     - fixed
   * - D6
     - low
     - The late PENDING after a malformed stream and the new ordering
       behaviour were not in the interface.
     - "Ordering rules" and "Malformed streams" in the interface, the
       integration notes, the specification's crossing section.
     - documents
     - fixed
   * - E1
     - high
     - ``stream_fault`` cleared at the next frame start, but the slices and
       their pixels stay out of step after a stray word until the core is
       reset; 12 of 15 variants of a stray word ahead of four one-slice
       frames hung at the held header.
     - ``stream_fault`` is cleared by ``rst_n`` only; after an error the
       block defers as release 1.1 does until the next core reset.
     - review run ``review_stray5`` (all 15 variants end as on release 1.1)
     - fixed
   * - E2
     - medium
     - The hold's lookahead needs the source to offer a word before it sees
       ready; a source whose ``lrp_valid`` waits for ``lrp_ready`` never
       offers the next word during a hold and hangs.
     - The interface's "Streams" states that a sender may not wait for ready
       before raising valid, and the integration notes repeat it.
     - documents; review run with a valid that waits for ready (hangs, as
       that source breaks the rule)
     - fixed by the rule
   * - E3
     - low
     - A header accepted one cycle before the hold rises does not claim
       either; the text named only the cycle of the rise.
     - The text says "up to the cycle the hold rises", at most 3.8 ns after
       the COMMIT, inside the interface's 10 ns.
     - review race runs (2.80 ns at most measured)
     - fixed

The first review's findings stand as follows in release 1.2. C1: the
acknowledge of a copy on a reset edge is gated, and a review run with
``rst_n`` at the acceptance edge takes the pending set after the reset,
where release 1.1 loses it. C2: answered by D3 and E1. C3: the bench's
``commit`` run never meets the hold; the review's ``commit_one_slice`` held
the header for 8,900, 4,849 and 4,671 cycles at its three frame boundaries
and ended on the same cycle as release 1.1, and the workload's slice cycles
stay 4,659; the second taken set was weighed again and not chosen (363
flip-flops against one). C4 and C5: the specification gives 3.8 ns and
22.2 ns. C6: the interface's "Resets" and "Registers" and the integration
notes say that a set taken for a waiting header goes into use at
``rst_n``. C7: the bench run ``commit_deferred`` reaches the case; it fails on
release 1.1 (PENDING read 0 8,307.4 ns after the header) and passes on
release 1.2's copy (15.5 ns).
