R19: release 1.2, the COMMIT fix as an ECO on release 1.1's layout
===================================================================

Release 1.1 lets STATUS.PENDING stay set for up to about 8.3 us when a
one-slice frame's FRAME_FIRST header has taken its set and waits behind a
frame in work and the next frame's header meets a newer COMMIT
(``commit_deferred`` in ``signoff/pending``). Release 1.2 fixes it as a
functional ECO on release 1.1's signed-off layout. R19 is that ECO: release
1.1 rebuilt by ``make final`` in a clean clone with an empty build folder, its
content compared with the release, the patch ``eco/01-commit-hold.patch``
applied to a copy of the RTL, the copy synthesized with the release's
script, the database patched by ``flow/eco_patch.py``, and the release's ECO
rounds and final stage on the result, all at 8 threads (the router at 14).

The failing run came first. ``+test=commit_deferred +take_check`` (a
two-slice frame, then two one-slice frames with their own sets, the last
COMMIT written just after the middle frame's header) reads PENDING 0 only
8,307.4 ns after frame 2's FRAME_FIRST header on release 1.1, against the
interface's 25 ns. On the patched copy the header waits at the port for
8,355.5 ns and PENDING reads 0 15.5 ns after it is accepted, chained behind
the ``commit`` run as release 1.2's bench list has it.

The fix was reviewed three times before it stood (design review record,
"Review of the COMMIT change"). The first plan held every parameter word;
the reviews showed a lost COMMIT at a core reset, hangs with stray unit
words and with a source that sends a slice's last pixels only after the next
slice's words are accepted, and a window in which a header passed with
neither hold nor claim. The patch now holds only FRAME_FIRST headers, by a
registered lookahead on the offered word, turns the hold off after any error
until ``rst_n`` (``stream_fault``, one flip-flop), and gates the acknowledge
of a copy on a reset edge.

Function checks of the patched copy
-----------------------------------

``signoff run signoff/srlr_eco.toml --only design,bench,coverage,mutants``
passed: design 14 of 14, bench 16 of 16 (slice cycles 4,659, as release
1.1), coverage and mutants. Its survivors were 1 and 5 of all mutants and
90, 92, 99, 100, 104 and 105 of the control ones (the numbering differs from
release 1.1's). Survivor 92 is new: the port's lookahead with the word type
stuck, so the port takes no word during a hold. The bench option
``+late_units``, now on the ECO's ``commit_deferred`` entry, offers frame 1's
unit word only during the hold and holds frame 0's last pixels until it is
accepted. On a copy with that mutant the run fails ("frame 1's unit words
... not accepted in 5,000 cycles"); the mutant check was not run again with
it. Release 1.1's list, ``signoff run signoff/srlr.toml --only
lock,design,bench,coverage,mutants``, passed on the merged bench with 27 of
30 and 15 of 20 mutants.

Release 1.1 rebuilt
-------------------

``make final`` at 8 threads in a clean checkout with an empty build folder
gave a final database with SHA-256 9c2842d9, not release 1.1's e67edd8b,
although R18 on another machine had matched it. The ECO rounds ended exactly
as in R17 and R18 (+1.32 ps setup, +4.87 ps hold after round 2, 150 and 38
nets touched), so the difference lies in the database's encoding or in what
the figures do not show. Release 1.1 recorded no DEF or netlist hash, so
the content of this rebuild could not be compared with the release itself;
its DEF and netlist hashes are now recorded in ``eco/release-1.1.content``,
and the ECO stage compares every later rebuild with them
(``flow/release_content.py``, seen failing on a netlist with one added
line).

The patch on the layout
-----------------------

``flow/eco_patch.py`` compared both RTLs at their generic gates. Forty-one
registers had other gates; 33 of them, all in the slice control, had the same
next state on 8,192 random values and were left alone, which leaves the seven
registers that the patch changes (``lrp_ready``, ``cfg_ack``,
``claim_waiting`` and the claim bit of the four parameter FIFO entries) and
the new ``stream_fault``. Their cones from the patched synthesis took 70 new
cells; 10 gates that fed only the old inputs were removed; ``stream_fault``
took the clock net and scan link of ``u_unit_seq.unit_table[0][274]``. With
the 172,779 fill cells taken out and every other cell locked, the new cells
were legalized, and 148 nets lost their wires (``r19/eco_patch.txt``,
``r19/patch_summary.txt``). The same patch on release 1.1's placed database,
before routing, gave the same counts, and the ECO's goals (at most 120 cells
added and 400 nets rerouted) were set from that trial before this run.

Not finished
------------

The incremental routing of the 148 nets was still running when the session
ended, so the ECO rounds, the final stage, the views, the own checks on the
ECO database and both sign-off runs of ``signoff/srlr_eco.toml`` have not
run. Release 1.2 is not signed off and has no release notes yet. The
unit-table release fix (``eco/proposed/table_release.patch``) is not part of
it.
