Function checks
===============

The latest run of the bench, coverage and mutants checks is ``signoff run
signoff/srlr.toml --only design,bench,coverage,mutants -j 6`` with the bench,
cases and ``design.json`` of commit 7b1ab3c, on the unchanged RTL of release
1.1 (commit 01f0fa5). It adds the tile_edges case and three options that put a
malformed stream into a running frame, and is described in section
"Tile-column edges and faults in mid-frame" at the end. The run before it is
``signoff run signoff/srlr.toml --only lock,design,bench,coverage,mutants -j
4`` at commit aafaa3e, on the RTL of commit 01f0fa5, which fixes the bench's two listed
misses (section "The take at the port and the abort before launch" at the
end). All twelve bench runs pass, each now with ``+take_check``, and the
malformed-stream run with ``+error=2``. The workload prints 4,659 cycles per
2:1 slice against the goal of 4,900. The twelve runs simulate 469 us together
and took 21.8 s of wall time in the bench check. The run before it, at commit
9439a65 on the RTL of commit 0abc158, is in the tables below. The lock check
had nothing to compare in either checkout and is N/A.

The first section below gives the bench additions of this record's earlier
round, which ran on the RTL of commit 79f57cb checked out at 4168eb1. The
sections after it give what was added since.

Earlier bench additions
-----------------------

The core reset run polls ``STATUS`` from just before each ``rst_n`` until
500 ns after it. ``STATUS.CORE_RESET`` must read 1 at least once in that time
and 0 at its end. Every run also writes two patterns into ``FORMAT`` and all
fifteen registers of both plane banks, including the seven tile-column edges,
reads each back against its field width, and leaves them at zero before the
case programs them. One write and one read are made with their address phase
held by three wait states of another slave, with ``hready`` low.

The ``yuv_9to8`` case has tile columns starting at source columns 64, 128 and
192, so the luma bank uses three edges (72, 144 and 216) and the second chroma
slice holds two of the chroma edges (72 and 108). Only its register writes
changed, because the tile-column edges do not change the restored pixels.

Clock stops of the self-guided unit
-----------------------------------

The self-guided unit's clock gate stays on through every pass and for 1,023
cycles after the last one, because the unit returned wrong pixels when its
clock stopped. The ``clock_stop`` case and its directed sequence in the bench
make the core stop in the places where a finer gate would stop that clock. It
has three frames of 24 rows, each one stripe:

.. list-table::
   :header-rows: 1

   * - frame
     - format
     - units
     - what the bench does
   * - 0
     - 384 columns, 2:1, 10-bit
     - self-guided, Wiener, none, Wiener, self-guided, self-guided, so the
       middle slice has no self-guided unit
     - random stalls on all three streams; pixels stopped for 1,500 cycles
       before stripe row 6 of the first slice (between passes); the header of
       the middle slice held 300 cycles after the first slice has left, and
       the next header 1,500 cycles after the middle slice; ``dst_ready`` low
       for 1,500 cycles in the middle of the last slice
   * - 1
     - 384 columns, 2:1, 8-bit
     - self-guided everywhere, sets of both radii and of one
     - starts 1,200 idle cycles after frame 0's last beat; the second slice's
       header held 4,000 cycles after the first slice has left; the third
       slice's pixels held 3,500 cycles after the second slice has left
   * - 2
     - 128 columns, 1:1, 10-bit
     - self-guided, sets 5 and 15
     - starts 300 idle cycles after frame 1's last beat

Every beat is compared with the model's, as in the other runs, and
``SLICE_COUNT``, ``STATUS.BUSY`` and ``IRQ_STATUS`` are checked at the end.
The seeds of frames 1 and 2 were chosen so that the last 20 beats of every
output pass of the case hold at least 12 different pixel values, because a
pass that ends in a saturated patch shows no frozen output.

The sign-off bench takes twelve runs at most and already had twelve, so the
case follows ``sgr_edges`` in the same run (``+test=sgr_edges
+then=clock_stop``). The chained run simulates 65 us against 27 us for
``sgr_edges`` alone in run R9, 4.6 s against 2.1 s of wall time in the bench
check. ``SLICE_COUNT`` is counted from the start of the second case.

On a copy of the RTL of commit 0abc158 with the hold cut from 1,023 to 8
cycles, the run fails with the bench of commit e282e72 with 46 wrong beats in four output passes, each the end
of a self-guided pass that is followed by an idle core:

.. list-table::
   :header-rows: 1

   * - output pass
     - what follows it
     - wrong beats
     - first wrong beat
   * - frame 0, tail pass
     - 1,200 idle cycles before frame 1
     - 10
     - beat 4,599, row 22, column +0: (212, 212) for (168, 173)
   * - frame 1, first slice
     - 4,000 cycles without a header
     - 19
     - beat 6,006, row 23, column +80: (124, 144) for (124, 115)
   * - frame 1, tail pass
     - 300 idle cycles before frame 2
     - 9
     - beat 9,207
   * - frame 2, tail pass
     - the end of the run
     - 8
     - beat 10,769

The unit's output register freezes while the last events of the pass are
still in its 19-cycle pipeline, so the output port takes one stale pixel pair
for each of them. With the hold at 255 the run passes, and so do
``yuv_9to8 +stall=1`` and ``frame_edges +reset=ahb``, the two runs that once
failed with a stopped clock. On this RTL the gate follows only the pass
engine's idle state, so the pixel stop between passes, the output stall and
the 3,500-cycle pixel stop (during which the pass engine waits for the row)
never stop the clock, and they cannot fail here. They are kept for a gate that
stops between passes. The run passes on the unchanged RTL of 0abc158.

The RTL of commit 9b655f8, which clocks the self-guided unit only for slices
with a self-guided unit and then for a 28-cycle drain, passes all twelve runs
of the bench at commit 54f51a9, ``sgr_edges +then=clock_stop`` included. With
that gate, as its RTL reads, the unit's clock also stops for the whole middle
slice of frame 0 and in the idle cycles around it, which the RTL of 0abc158
never did.

Two broken copies of that RTL were tried with the bench of 9439a65. With the
drain cut from 28 to 8 cycles, ``sgr_edges +then=clock_stop`` fails with the
same 46 wrong beats in the same four passes as the shortened hold above. With
the unit's pass starts and events no longer limited to slices with a
self-guided unit, ``clock_stop`` passes, and only ``frame_edges +reset=ahb``
fails, with 483 wrong beats from the first beat of the frame that follows the
``hresetn``. The ``clock_stop`` case therefore does not cover that part of the
change, which is a gap of this bench.

COMMIT at a frame's first header
--------------------------------

A COMMIT applies to the frame whose FRAME_FIRST header is accepted at least
10 ns after the COMMIT's write completes, and the core takes the set when it
accepts that header. The bench now records when each COMMIT's write completes
and when the next FRAME_FIRST header moves on ``lrp_``, and fails a run in
which that header comes less than 10 ns after the COMMIT, since the
comparison with the model assumes that the set applies. In the ``commit``
run, frame 2 is now committed once its FRAME_FIRST header waits at a ready
port in the middle of frame 1's first output slice, and its header must be
accepted within three ``clk`` cycles past the 10 ns. It came 12.12 ns after
the COMMIT. The rejected COMMIT moved to the window in which frame 1's set
is pending and frame 1's header is held back.

A copy of the bench whose parameter driver releases a FRAME_FIRST header 4 ns
after its COMMIT instead of 10 ns and one ``clk`` period fails the ``commit``
run: "FRAME_FIRST header of frame 0 accepted 5.73 ns after its COMMIT, under
the 10 ns that make the set apply", and the same for frame 2 at 5.47 ns.

With ``+take_check`` the bench also reads ``STATUS`` at the first ``hclk``
edge more than 25 ns after each FRAME_FIRST header that meets a pending
COMMIT, and ``PENDING`` must read 0 there (the interface clears it within
25 ns of the take, and the take is the header's acceptance). The bus is
shared with the run's own transfers through a lock. Section "The take at
the port and the abort before launch" below gives its failures, the fix and
its results.

Narrow stripes
--------------

The ``narrow`` case is one 4:2:0 frame of 16 by 58 pixels at 1:1 and 8 bits,
so every stripe is one slice with its tail pass, the luma slice is 8 beats a
row and the chroma slices 4. Its last stripes are 2 luma rows and 1 chroma
row high. The pixels of the chroma slices then fit behind the short luma
slice in the input FIFO, and the lower rows of the slice two ahead arrive
while the luma slice still has to read its own, so the input port must hold
``cdef_ready`` until the area is released. The case follows ``frame_edges``
in the same run (``+test=frame_edges +then=narrow``), because the bench list
is full, and adds 7 us of simulated time to it (41 us against 34 us).

With ``busy[parity_after]`` stuck at 0 in a copy of the input port
(``srlr_in_port.sv:294``, the lower-row interlock) the run fails: output pass
6, the 2-row luma stripe, has 10 wrong beats from beat 785, where the first
beat of row 0 came as the end of the slice (``dst_eos`` and ``dst_keep`` 01),
and the run then hangs until the watchdog stops it. The unchanged RTL passes.
The sign-off's mutants check now catches this mutant.

Results
-------

The first column is run R9's function checks on the bench of commit 0abc158.
The first three columns are on the RTL of 0abc158 and the last on the RTL of
01f0fa5. The draw of mutants is the same in all four runs, apart from the
mutants that fall in changed lines.

.. list-table::
   :header-rows: 1

   * - figure
     - run R9, bench of 0abc158
     - bench of 54f51a9
     - bench of 9439a65
     - aafaa3e
     - bar
   * - mutants caught, all modules
     - 26 of 30 (2 proved equivalent)
     - 27 of 30 (2 proved equivalent)
     - 28 of 30 (3 proved equivalent)
     - 27 of 30 (2 proved equivalent)
     - 26 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 14 of 20
     - 14 of 20
     - 14 of 20
     - 14 of 20
   * - line coverage
     - 98.87% (2,281 of 2,307)
     - 98.96% (2,283 of 2,307)
     - 98.96% (2,283 of 2,307)
     - 98.97% (2,310 of 2,334)
     - 90%
   * - branch coverage
     - 97.83% (948 of 969)
     - 98.04% (950 of 969)
     - 98.04% (950 of 969)
     - 98.08% (970 of 989)
     - 90%

The ``narrow`` case caught the lower-row interlock mutant
(``srlr_in_port.sv:294``) in both runs of this bench. Mutant 28 (``edge_index[0]`` stuck at 0 in
``edge_index < pc.tile_count``, ``srlr_slice_ctrl.sv:308``) survived
undecided at 54f51a9 and was proved equivalent at 9439a65, which changed no
sign-off run, so its proof sits near the one-minute limit and the third
figure of the first row can move between runs. It survived undecided again
at aafaa3e, which is the one mutant fewer caught there. The control-logic
figure is exactly at its bar. At aafaa3e the draw took one mutant in the new
take logic (``header_claim`` inverted in ``frame_take && header_claim``,
``srlr_top.sv:86``), which ``small +reset=core`` caught, and one in the
parameter parser (``is_header`` stuck at 1, ``srlr_unit_seq.sv:124``), which
``small +error=2`` caught.

The new points reached are the header engine waiting for a busy unit table
(``srlr_slice_ctrl.sv:449``) and the clamp of a zero unit count to one
(``srlr_slice_ctrl.sv:548``), both from the ``narrow`` case. The 19 branch
points still not reached are listed in ``coverage/uncovered.txt`` of the run.
They include the self-guided unit's pass queue (``srlr_sgr_filter.sv:270``
to ``283``), where the ``+error=2`` stream queued a pass start before the
fix, its pending context jobs (``476`` and ``609``), and the input port's
lower-row beat counter reaching 63 (``srlr_in_port.sv:205``). At aafaa3e 19
branch points are not reached. The pass queue (``srlr_sgr_filter.sv:271``,
``274`` and ``292``) is among them, because the abort now clears the unit's
wait, and so is the deferred claim of the crossing (``srlr_cfg_cdc.sv:122``),
which no bench run reaches (listed miss ``commit_deferred``).

Survivors
---------

Eight mutants survive the run at 9439a65, and the ninth below survived at
54f51a9. The same nine survive at aafaa3e, at the lines given in brackets
there. The answers are reasoning from the RTL and the interface, which is
not a proof, except where a run is named:

.. list-table::
   :header-rows: 1

   * - place
     - mutation
     - why no run catches it
   * - ``srlr_slice_ctrl.sv:783`` (788)
     - bit 1 of ``table_release`` stuck at 1
     - It acts only when the pass engine takes a dropped slice. An early
       release of unit table 1 shows only if a new slice refills that table
       within 20 cycles of the last launch of its previous slice, and the
       header engine's walk (one column a cycle) takes longer for any slice
       of more than a few columns. It needs an aborted stripe followed back
       to back by slices whose last one is a few columns wide, which no run
       makes yet.
   * - ``srlr_sgr_filter.sv:274`` (275)
     - ``queue_head[2]`` stuck at 0
     - The pass queue was used only after an abort between a pass's load
       and its first launch. Since 8c89b0a that abort clears the unit's wait
       for the pass's first event, and the pass engine loads a pass only
       after the first event of the one before, so we see no input that
       fills the queue and no test that can catch the mutant. This is
       reasoning, not a proof.
   * - ``srlr_sgr_box.sv:295``
     - an index bit of ``pix1`` inverted in ``centre_hist``
     - At a stripe's left edge it changes the centre pixels held for the
       columns left of column 0, which no restored pixel uses.
   * - ``srlr_slice_ctrl.sv:1047`` (1064)
     - ``ctx_rvalid`` stuck at 1 for ``ctx_loaded``
     - The third context word would be skipped only if its read came four
       or more cycles after the second. A context writeback takes three
       cycles and a second one cannot follow without a gap, so the read is
       never that late.
   * - ``srlr_slice_ctrl.sv:308`` (313; proved equivalent at 9439a65)
     - ``edge_index[0]`` stuck at 0 in ``edge_index < pc.tile_count``
     - Tile-column edges. An edge reloads the stepper with ``INIT_POS -
       16384 + e * STEP``, which is the position that the stepper carries
       anyway, so an edge that is skipped, repeated or taken from the wrong
       slot changes no output. The interface defines the reload that way,
       so no port-level test can see this logic.
   * - ``srlr_slice_ctrl.sv:589`` (594)
     - bit 2 of ``edge_index + 1`` inverted
     - As above.
   * - ``srlr_slice_ctrl.sv:474`` (479)
     - ``edge_index[1]`` stuck at 1
     - As above.
   * - ``srlr_sgr_box.sv:177``
     - ``ctx_tag2`` stuck at 1 in the context box sums ``ctx_b``
     - Not analysed in full. The context job of a pass writes the half of
       ``ctx_b`` named by its tag, and the first event of a pass reads its
       half two cycles after the event arrives. A pass starts only after
       the first event of the pass before, so the next context job writes
       at the earliest on the edge that reads, which may make the wrong
       half's content irrelevant. No run was made to confirm this.
   * - ``srlr_slice_ctrl.sv:1231`` (1259)
     - a constant bit of ``quiet_count`` inverted
     - The core counts 28 idle cycles instead of 30 before it takes a
       frame's first header and stops its idle-core clock. The pipeline has
       drained by then, so only the cycle in which the header engine takes
       that header moves, which the interface does not fix.

Abort before a pass's first launch
----------------------------------

With ``+error=2`` the malformed-stream run adds one stream before its clean
run: the case's first slice header and unit words with only the first pixel
beat, then after 300 cycles a header of PLANE 3 (STRIPE_FIRST set,
FRAME_FIRST clear) with its unit words, and then the rest of the first
slice's pixels and one more pixel slice. The first pass has been loaded and
waits for pixels when the PLANE 3 header aborts the stripe. ``IRQ_STATUS``
reads PARAM alone and every beat and word is taken, as expected. Section "The
take at the port and the abort before launch" below gives the failure of the
clean run that follows, its cause and the fix.

The take at the port and the abort before launch
------------------------------------------------

Both listed misses of the previous round were RTL defects, and both are fixed
at their cause. The bench, its checks and the interface did not change.

Abort before a pass's first launch. A debug build of the bench of 9439a65
with a monitor on the window and the self-guided unit showed three pieces of
state that the abort left behind when the aborted pass had been loaded but
had not launched:

- The window kept its source on the input FIFO with the row unfinished. Once
  the drain had passed the slice's ``cdef_eos`` it went on filling itself and
  took three beats of the next row (one at 62,231 ns, two at the start of the
  clean run), so the clean run's first row ended three beats early and the
  window raised the stream error at beat 30 of 32.
- The self-guided unit still waited for the first event of the aborted pass,
  so it queued the clean run's first pass start (at 67,993 ns) and paired
  every later pass with the events of the one after it.
- The unit's context result of the aborted pass stayed pending under its
  tag, and the second pass of the clean run, which has the same tag, failed
  the unit's own assertion (``srlr_sgr_filter.sv:555``) once the first two
  were cleared.

Commit 8c89b0a sets the window's source to none on any abort of a busy pass
engine, clears the unit's wait and pass queue on an abort between a
self-guided pass's load and its first launch (a pair launched in the abort
cycle still has its events on the way, so that case is excluded), and has
each pass start clear the context result pending under its tag. Each of the
three is needed: copies of the fixed RTL with one of them taken out fail
``small +error=2`` as follows.

.. list-table::
   :header-rows: 1

   * - copy
     - ``small +error=2``
   * - window source kept
     - watchdog, "dst 0 of 7168 beats", as before the fix
   * - unit wait and queue kept
     - 862 restored beats differ from the model
   * - context result kept
     - assertion ``srlr_sgr_filter.sv:561`` at 68,057 ns
   * - all three (8c89b0a)
     - BENCH PASS

The take at the port. Commit 01f0fa5 lets a FRAME_FIRST header claim a
pending request one cycle after the parameter port accepts it: the claim is
kept as a bit beside the word in the parameter FIFO, the core copies the
shadow set into a new taken set and raises the acknowledge. When the header
engine later takes a claimed header, which for a FRAME_FIRST header waits for
the idle pass engine as before, the taken set becomes the configuration in
use, so the frame before keeps its own set to its end. A core reset puts a
waiting taken set into use at once, because the reset loses the header that
claimed it. When a second FRAME_FIRST header claims while a taken set still
waits, which needs a one-slice frame, its copy and acknowledge wait for the
first one's frame start. PENDING then misses the 25 ns, which is the listed
miss ``commit_deferred``; no bench run reaches it. The crossing's unit test
now checks that case and a core reset with a waiting set (four runs each per
seed), and a copy without the wait fails it ("PENDING cleared while the
earlier set still waits", "the earlier frame did not get its set").

The change adds 369 flip-flops: 363 in the taken set, two flags and four
claim bits in the parameter FIFO. A Yosys elaboration of the two modules
(``proc``, ``memory_map``) counts 785 to 1,150 bits in ``srlr_cfg_cdc`` and
1,354 to 1,358 in ``srlr_unit_seq``. No synthesis or layout has run on it.

Both options now pass in every run where they apply, so every sign-off run
has ``+take_check``, and the malformed-stream run is ``+error=2``, which makes
the nine malformed slices of ``+error=1`` first. Each run was made with a
Verilator build of the bench (the ICG from the unit tests' model) before the
sign-off's own:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 27323aa (before)
     - RTL of 8c89b0a (abort fix)
     - RTL of 01f0fa5 (both)
   * - ``commit +take_check``
     - fails: PENDING set 29.9 ns and 27.9 ns after the headers of frames 1
       and 2
     - fails, the same
     - passes
   * - ``sgr_edges +then=clock_stop +take_check``
     - fails: PENDING set 29.7 ns after frame 1's header
     - fails, the same
     - passes
   * - ``small +error=2``
     - fails: watchdog in the clean run, "dst 0 of 7168 beats"
     - passes
     - passes
   * - the other ten runs with ``+take_check``
     - pass
     - not run
     - pass
   * - the twelve runs as listed before this round
     - pass
     - pass
     - pass

The sign-off's own function checks then ran at aafaa3e (``signoff run
signoff/srlr.toml --only lock,design,bench,coverage,mutants --out ... -j 4``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 787 s
   SIGNOFF PARTIAL srlr (not signed off): 4 passed; not applicable: lock

Its figures are in the section "Results" above. The unit tests
(``tests/unit/run.sh``, the self-guided unit's bench ``tests/unit/sgr/run.sh``
with 38 cases, Icarus runs and the wrong-set check) and the four-state reset
check (``tests/reset_x/run.sh``) pass on the changed RTL, and so does the
latency test (``LATENCY measured 12 cycles (largest over 252 pairs), bound
12``). Not run: gate-level simulation, the crossing check, synthesis and the
layout flow, so the flip-flop count above is from elaboration only and the
take path has no timing figure yet.

Tile-column edges and faults in mid-frame
-----------------------------------------

Release 1.1's sign-off left eight mutants (1, 5, 90, 95, 98, 99, 103 and
104) and control logic exactly at its bar of 14 of 20. Two of them,
``edge_index`` bits in the header engine, showed that no run used the upper
tile-column edges. The tile_edges case (576 x 24 at 9:8, 10-bit, all seven
luma tile-column edges, one inside each slice from the second on) now follows
yuv_9to8 in the same sign-off run. Mutant 95 (bit 2 of ``edge_index + 1``
inverted after a multiply) jumps from edge 3 back to edge 0, so the header
engine of slice 4 loops forever. The run hangs, and the watchdog reports
"dst 3384 of 6936 beats". The other survivors were tried against probe builds
and new cases, and the specification's section "Surviving mutants" gives for
each why no legal stream reaches it, as reasoning and not as proof.

Mutant 103 (``queue_head[2]``) needs the self-guided pass queue, which we had
taken to be unreachable. A probe build showed one push in the new run
``workload +short_row=3`` below: an abort after a pass's first launch clears
``unseen``, and the next stripe's first slice, already set up, loads its pass
0 before the aborted pass's first event reaches the unit. That run then hangs
on a fault of its own. We also made 10-bit copies of the frame_edges geometry
(16-column last slices) for mutant 90. They pass with and without the mutant,
and a probe over them and ten of the twelve sign-off runs (not the two
``hresetn`` runs) found the third context read always issued by the cycle in
which ``ctx_received`` reaches 2. They were not
added.

The three new options put one fault into slice K of a running single-frame
case: header K with PLANE 3 (``+bad_header=K``), the last row of slice K cut
to four beats ending in ``cdef_eos`` (``+short_row=K``), or an early
``cdef_eol`` in slice K's first stripe row (``+bad_row=K``). On the RTL of
01f0fa5 they find four faults, all in the recovery from an error that comes
while slices follow each other back to back. The specification's section
"Malformed streams in mid-frame" gives their causes, and ``signoff/pending``
has a row for each. The first, the lost unit-table release, hangs the block:

.. code-block:: text

   ERROR at 67425.914 ns (clk cycle 71501): watchdog: no beat moved for 60000
   cycles in the stripes after the malformed one; dst 14336 of 30720 beats,
   cdef 7712 taken with 8672 queued, lrp 20 taken with 10 queued
   BENCH FAIL

A probe build of ``workload +bad_header=2`` showed slice 0's last launch at
cycle 5,660 counted from the core reset, slice 1 taken at 5,661 and the abort at 5,664 with
``release_count`` = 17 and ``release_table`` = 0 reloaded for table 1; table
1 was released at 5,690 and table 0 never, so stripe 1's first slice waits
for table 0 in ``H_COMMIT``. ``eco/proposed/table_release.patch`` gives the waiting
release in the abort cycle. It was applied with ``patch -p1`` to a copy of
the tree at commit 7b1ab3c under the build folder and built with the bench
under Verilator:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 01f0fa5
     - copy with ``eco/proposed/table_release.patch``
   * - ``workload +bad_header=2`` and ``+bad_header=3``
     - both hang (watchdog)
     - both pass
   * - ``+bad_header=K`` forevery K from 1 on, over workload,
       sustained_1to1, frame_edges and yuv_9to8 (41 runs)
     - 21 fail: 12 hang, 9 lose the end of the tail pass before
     - 9 fail, the same 9, all by the lost tail beats (``abort_kill``)
   * - ``workload +bad_header=5``
     - 11 of stripe 0's 14,336 beats lost
     - the same
   * - ``workload +short_row=3``
     - hangs in stripe 1 (``abort_context``)
     - the same
   * - ``workload +bad_row=3``
     - stripe 1 cut after its first slice (``abort_kept_slice``)
     - the same
   * - the twelve sign-off runs
     - pass
     - pass, ``FIGURE slice_cycles`` 4,659 as before
   * - four-state reset check, latency test
     - pass
     - pass (``RESET X PASS``; 12 cycles over 252 pairs)

None of the fault runs is in the sign-off list, since a failing listed run
stops the mutants check. The sign-off's function checks gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  mutants      2 of 2 items passed, 560 s
   SIGNOFF PARTIAL srlr (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R17)
     - 7b1ab3c
     - bar
   * - mutants caught, all modules
     - 28 of 30 (3 proved equivalent)
     - 27 of 30 (2 proved equivalent)
     - 26 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 15 of 20
     - 14 of 20
   * - line coverage
     - 98.97%
     - 98.97% (2,310 of 2,334)
     - 90%
   * - branch coverage
     - 98.08%
     - 98.08% (970 of 989)
     - 90%
   * - simulation time of the twelve runs (``rtl_simulation_s``)
     - 13.1 s
     - 19.2 s
     - 40 s

The same command at commit ff56f02, whose later changes are documents only,
gave the same verdicts, survivors and figures, with 24.5 s of simulation. Mutant
95 is caught by ``yuv_9to8 +then=tile_edges``. Mutant 28 again stayed
undecided and counts as a survivor, which is the one mutant fewer caught over
all modules; it was proved equivalent in R17's sign-off and at 9439a65. The run
was limited to six cores beside a layout run. The tile_edges case reaches no
new branch point, because no slice holds more than one edge.

Not run on the patched copy: the unit tests, gate-level simulation,
synthesis and the layout flow. No ECO stage or ECO sign-off configuration
exists for the patch, and the RTL is unchanged. ``make model-check`` passes
on all ten cases, tile_edges included.
