R22: release 1.3 with fewer cells, re-balanced clock trees and useful skew
==========================================================================

R21 laid out release 1.3's RTL (commit c504b71) and its sign-off's layout
checks failed on three items: the size (150,150 cells without buffers and
ties against 150,000), the port skew of ``clk`` (59 of 173 port registers
more than 47.15 ps before the mean arrival) and setup at SS (-31.1 ps). R22
is the full flow from an empty build folder, at 8 threads and the router at
14, on commit 687f0d3, with one change for each:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - aimed at
   * - c5bf14d
     - the five longest delay lines hold every other stage inverted; the
       self-guided boundary job choice is registered a stage early in five
       copies
     - size; R21's worst path, which ran through a chain of twelve buffers
       on the job-choice net
   * - 022d180
     - the clock-tree stage balances the trees once more after the builder,
       with a routing allowance of 45 ps for the self-guided tree
     - port skew
   * - 687f0d3
     - each ECO round first gives a later clock to registers that miss setup
       and have time to spare on their own outputs
     - setup

The RTL
-------

The RTL change is functional only in structure. On commit c5bf14d the bench
passed 16 of 16, coverage and mutants passed (28 of 30 and 15 of 20 in
control logic, the same survivors as on c504b71), the self-guided unit's
bench and the unit tests passed, and RESET X PASS, LATENCY PASS (12 cycles)
and the 23 recovery runs passed. With one copy of the job choice forced to 0,
the assertion that compares the copies with the slot stage failed in 27 of
the self-guided unit bench's 41 cases.

.. list-table:: Synthesis
   :header-rows: 1

   * - figure
     - R21, c504b71
     - R22, c5bf14d
   * - cells in all
     - 158,928
     - 155,488
   * - without buffers and ties, the sign-off's count
     - 150,150
     - 146,722
   * - inverters, of them between two flip-flops only
     - 21,273, 3,476
     - 18,495, 984
   * - flip-flops
     - 22,188
     - 22,187

The clock trees
---------------

R21's extracted layout had the self-guided tree 58 ps later against the free
tree than the clock-tree stage's placement estimate. The new step in the
clock-tree stage counts that tree with an allowance of 45 ps and pads the
others: on R22's placement it put two BUFx4 ahead of the core gate (50.8 ps
short of the latest), three buffers ahead of the Wiener gate (62.6 ps) and
two ahead of the free tree (47.5 ps). The clock report (``make
clock-reports``) at SS:

.. list-table::
   :header-rows: 1

   * - tree, mean insertion at SS
     - R21 clock-tree stage, estimate
     - R21 final, extracted
     - R22 clock-tree stage, estimate
     - R22 ECO round 1, extracted
   * - free ``clk`` (7,885 registers)
     - 365.4 ps
     - 339.6 ps
     - 414.5 ps
     - 392.5 ps
   * - ``core_clk`` (2,001)
     - 359.5 ps
     - 338.0 ps
     - 408.0 ps
     - 386.8 ps
   * - ``sgr_clk`` (10,939)
     - 374.9 ps
     - 409.5 ps
     - 372.5 ps
     - 363.0 ps
   * - Wiener (587)
     - 360.4 ps
     - 338.3 ps
     - 415.8 ps
     - 395.8 ps
   * - all ``clk`` registers
     - 369.6 ps mean, 50.0 ps skew
     - 375.1 ps mean, 137.5 ps skew
     - 392.5 ps mean, 74.6 ps skew
     - 377.0 ps mean, 85.1 ps skew
   * - port registers outside 47.2 ps of the mean
     - 0 of 173
     - 59 of 173
     - 0 of 175
     - 0 of 175

Routing did not repeat R21's shift: against the free tree the self-guided
tree moved 12.5 ps later from the estimate to the extraction, not 58 ps, so
it ends 29.5 ps before the others instead of level with them. R21's late
tree came mostly from the wire into the self-guided gate (routed 126 um for
57 um, partly on M2 to M4) and the western half's wires; in R22 neither
recurred. The allowance is thus larger than this run needed, but the port
registers, all on the free tree, stay within the band either way: they sit
about 15 ps after the mean.

The layout
----------

.. image:: r22/routed_layout.png

.. list-table::
   :header-rows: 1

   * - stage
     - R22
     - R21
   * - placement, SS, estimate
     - WNS -57.18 ps, TNS -30.52 ns
     - -26.17 ps, -1.15 ns
   * - after the clock trees
     - WNS -11.56 ps, TNS -0.14 ns; 3,197 hold buffers; +18.9 ps hold at FF
     - -12.06 ps; 2,306 hold buffers
   * - global routing
     - no overflow (27.6% of resources, M2 51.7%); -40.64 ps, TNS -0.63 ns
       after the stage's repairs
     - no overflow; -42.75 ps
   * - detailed routing
     - 0 violations after 9 passes, 34 min 33 s, 24.6 GB peak
     - 0 after 16 passes, 26 min 31 s
   * - route stage's extraction, SS
     - -63.38 ps, TNS -2.30 ns; hold -12.37 ps at FF
     - -59.72 ps
   * - ECO round 1
     - 116 skew buffers for 156 registers, then Vt swaps and size-ups:
       -16.02 ps setup (TNS -0.11 ns), +0.70 ps hold, 438 nets routed again
     - -31.12 ps (kept)
   * - ECO round 2
     - 16 skew buffers for 17 registers: -16.71 ps, +2.24 ps, 89 nets
     - -46.92 ps
   * - ECO round 3
     - 6 skew buffers for 7 registers: -4.74 ps (TNS -4.74 ps, one
       endpoint), +2.71 ps, 47 nets
     - -47.90 ps
   * - ECO round 4 (see "The fourth round")
     - 1 skew buffer for 1 register, 22 resized cells, 1 hold buffer:
       +5.45 ps setup, +5.02 ps hold, 23 nets; kept
     - --
   * - final, fill excluded
     - 169,968 cells, 25,875.3 um2 with the memories, 61.5% of the L
     - 174,097 cells, 62.1% of the L

The skew step does what R21's rounds could not: on R21's first-round
extraction it took setup from -31.1 to -17.5 ps alone, and R22's first round
reached -16.0 ps against R21's -31.1 ps. Each round's repair reached its
margin on its own estimate (+5.0 ps in round 1, +15.2 ps in round 2), and the
incremental routing of the touched nets gave back 21 to 32 ps. Every round's
routing stopped at least once on a pin without access point (DRT-1231) and
removed the wires around it, two or three attempts a round.

The sign-off of round 3
-----------------------

``make signoff`` ran on R22's build folder with round 3 kept (its ``make
final`` found every stage up to date), that is ``signoff run
signoff/srlr.toml --record -j 11`` beside the project's own checks
(``runs/r22/signoff.txt`` as committed in 8f2d954). It gave **SIGNOFF FAIL
srlr, 27 passed; failed: slack**:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -4.7 ps, ``u_sgr_filter.queue_count[0]`` to
       ``u_box.ctx_sq[4][35]``, 1 of 44,989 endpoints; hold +2.7 ps worst,
       at FF; every other item of the 36 passes
   * - size
     - 146,722 cells without buffers and ties (at most 150,000)
   * - clocks
     - 16 of 16, the port skew of ``clk`` among them
   * - lvs, drc, routing, electrical, ir
     - pass; IR drop 2.74% on VDD and 2.61% on VSS against 3%
   * - gatesim, equiv, rtl
     - pass (24, 6 and 7 items); 75 of 69,515 compare points of the rtl
       check rest on 20,000 random cycles
   * - bench, coverage, mutants, goals
     - pass: 16 of 16, 98.68% and 97.58%, 28 of 30 and 15 of 20, 4,659
       cycles a slice
   * - power
     - 129.2 mW at TT on the workload, 67.0 mW of it the memories' Liberty

Its record step wrote its figures into ``runs/signoff.csv``; they were not
committed, since the run failed. The project's own checks
passed: scan flush of all 17 chains and the broken-chain case, the
four-state reset check, the latency test, the 23 recovery runs, the
floorplan targets (61.5% of the L at the end), utilization at placement
(59.5%), SLVT share (15.9%), the window-advance loop (+115.6 ps), the views
and the clock report of each corner (0 of 175 port registers outside the
band at SS and FF).


The fourth round
----------------

After the stage had kept round 3, a fourth round ran with the stage's own
script (``flow/eco.tcl`` with ``ECO_ROUND`` = 4, on round 3's database and
extraction, in ``build/srlr/eco/round_4``), which is what
``flow/eco_rounds.sh`` runs as its fourth round. Its first attempt was
stopped by the machine's memory limit while a sign-off ran beside it, and it
was run again alone. The skew step put one more buffer in the clock of
``u_box.ctx_sq[4][35]`` (15.4 ps), the repair resized 22 cells (8 up, 14 to
a faster Vt) and added one hold buffer, 23 nets were routed again in one
attempt (0 violations after 4 passes, 8 min 21 s), and the new extraction
read **+5.45 ps setup at SS and +5.02 ps hold at FF**, with no pin over a
limit.

Commit 2f54447 sets ``ECO_ROUNDS`` to 4. Round 4's results were then
adopted in ``build/srlr/eco`` as the script adopts its best round (hard
links of the round's database, extraction and reports, and the router's
violation summary), with the stage's input stamp rewritten for the new
setting, and ``make final`` ran the final stage on it alone
(``runs/r22/stages.txt``). The worst setup path at SS on the final
extraction (``runs/r22/worst_setup_ss.txt``) is the same context load,
``u_sgr_filter.queue_count[0]`` to ``u_box.ctx_sq[4][37]``, at +5.4 ps. The
final database holds 169,970 cells without fill (25,875.7 um2 with the
memories), two more than with round 3. Note that the final stage's
``area.rpt`` is appended to, not rewritten, when the stage runs again in the
same folder (``report_design_area > file`` writes nothing there), so R22's
file holds round 3's cell report ahead of round 4's; the figures here are
from the second.

Release 1.3 signed off
----------------------

``make signoff RELEASE=1`` ran at commit 2f54447 on that build folder
(``runs/r22/signoff.txt``): the recording run, ``signoff run
signoff/srlr.toml --record -j 11``, beside the project's own checks, then
the release run, ``signoff run signoff/srlr.toml --release -j 11``, beside
``make power``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - recording
     - **SIGNOFF PASS srlr: 28 passed**; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
     - 36 min 34 s
   * - release
     - **SIGNOFF PASS srlr: 29 passed**, the record check 23 of 23 against
       the figures just recorded; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 37 min 53 s
   * - project's own checks
     - 15 passed, 0 failed
     - --

.. list-table:: The sign-off's figures
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +5.4 ps at SS (``u_sgr_filter.queue_count[0]`` to
       ``u_box.ctx_sq[4][37]``), +145.4 ps at TT, +200.9 ps at FF; hold
       +21.4 ps at SS, +10.1 ps at TT, +5.0 ps at FF
       (``u_box.ctx_vsq[2][108]`` to the scan input of
       ``u_box.ctx_vsq[2][65]``); shift mode +689.6 ps setup at SS; 90,114
       timed endpoints; 36 of 36 items
   * - clocks
     - 16 of 16; port skew of ``clk`` 29.1 ps at SS against 47.15 ps, 0 of
       175 port registers over; clock slew 27.5 ps at TT against 60 ps
   * - size
     - 146,722 cells without buffers and ties (at most 150,000)
   * - lvs, drc, routing, electrical
     - pass (7, 3, 5 and 13 items); 77,994 DRC markers in 15 rules that
       stock blocks break too are not judged
   * - ir
     - VDD 19.2 mV (2.74%) at row buffer 3, VSS 18.3 mV (2.61%) at row
       buffer 5, against 3%
   * - gatesim, equiv, rtl
     - pass (24, 6 and 7 items); 75 of 69,515 compare points of the rtl
       check rest on 20,000 random cycles
   * - bench, coverage, mutants, goals
     - pass: 16 of 16, 98.68% and 97.58%, 28 of 30 and 15 of 20, 4,659
       cycles a slice
   * - power
     - 129.2 mW at TT on the workload, 67.0 mW of it the memories' Liberty;
       ``make power``: 123, 129 and 149 mW at SS, TT and FF on the
       workload, 44.0, 43.6 and 51.2 mW idle

The recording run wrote its figures into ``runs/signoff.csv``, which is
committed as release 1.3's record. The project's own checks passed: scan
flush of all 17 chains and
the broken-chain case, the four-state reset check, the latency test, the 23
recovery runs, floorplan targets (61.5% of the L at the end), utilization at
placement (59.5%), SLVT share (16.0%), the window-advance loop (+115.6 ps),
the views, and the clock report of each corner (0 of 175 port registers
outside the band at SS and FF).

What is left
------------

The design is signed off with thin margins: +5.4 ps setup on the
self-guided unit's context load, +5.0 ps hold at FF. An RTL stage split of
that load (the select registered from the queue's state a cycle early) would
give the path margin of its own. The release ran on R22's build folder, in
which the fourth round was run on its own after the stage had stopped at
three rounds. R23, the full flow from an empty build folder at commit
2f54447, gave the same final DEF, netlist and timing report ("R23: release
1.3 rebuilt from a clean clone").
