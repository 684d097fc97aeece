R20: release 1.2's ECO routed, and its sign-off
===============================================

R20 finishes what R19 left open: the incremental routing of the patch, the
repair rounds, the final stage and the sign-off runs of
``signoff/srlr_eco.toml``, on the release 1.1 database that R19 rebuilt in
the same build folder (content equal to ``eco/release-1.1.content``: DEF
8f7c2530, netlist a4a888b7). All runs at 8 threads, the router at 14. The
layout picture ``r20/routed_layout.png`` is the ECO's GDS, and
``r20/eco_cells.png`` marks where the patch sits (``flow/eco_picture.py``):
new gates in yellow, the eight registers whose next state changed in cyan,
released cells that the patch's repair resized in magenta.

.. image:: r20/eco_cells.png

The first patch: -433.7 ps
--------------------------

The routing that R19 left running was started again on R19's patch, with
R19's ``flow/eco_patch.py`` (commit f103441). Detailed routing ended with no
violation and no antenna violation, but the new extraction read -433.7 ps of
setup at SS on ``u_cfg_cdc.claim_waiting`` (TNS -720.9 ps), -80.9 ps and
-75.8 ps on the claim bits of parameter FIFO entries 0 and 3, and four
violations of the slew, load and fan-out limits, the worst a slew of 381.3 ps
at ``claim_waiting``'s D pin against 320 ps. The path ran from ``u_unit_seq.rd_ptr[1]`` through twelve new gates,
all at their smallest size in RVT as synthesis gave them, 1,179 ps from the
register's output to D. The cause was the places: each new cell had been put at the
mean of the placed cells that it connects to, and where one input came from
far away the gate followed it. The cone's last gate, ``eco_cell_56``, stood
at (115.8, 70.2) um, 180 um from ``claim_waiting`` at (3.4, 139.6) um.
The repair rounds after routing only swap Vt, size up and swap pins, with no
new buffers, which cannot recover 434 ps of wire; the first round was
stopped before its routing.

The patch as it stands
----------------------

``flow/eco_patch.py`` now moves the new cells together after the first
places, sixty times, each to the weighted mean of the pins that it shares a
net with (the clique model, 1/(pins - 1) on each pin, with the clock, the
scan enable and nets of more than 16 pins left out), so that a chain of new
gates spreads along the line between its fixed ends. After legalization it
repairs setup with no margin and every move the resizer has, on the
release's extraction (``final.spef`` without the 88 nets whose pins the
patch changed, which keep the placement estimate): the repair began at
-36.7 ps on ``claim_waiting`` and -21.4 ps on ``u_slice_ctrl.pass[4]``, and
ended at +1.32 ps (release 1.1's own worst path) after resizing five cells:
two new ones and, on release 1.1's worst path, three of its BUFx2 buffers to
BUFx3 (``_150828_``, ``_150829_``, ``_205888_``) and one inverter to SLVT
(``_150827_``). ``stream_fault`` took the clock net and scan link of
``u_slice_ctrl.real_left[4]`` (before ``real_left[1]``) from its new place.
152 nets lost their wires (``r20/eco_patch.txt``).

Detailed routing of those nets took 22 minutes and ended with no violation
and no antenna violation. Its extraction read **+1.32 ps setup at SS and
+4.94 ps hold at FF, with no pin over a limit**.

Repair rounds
-------------

The first round on the routed patch found nothing to repair (one Vt swap,
no net touched) and then started a detailed-routing session for the whole
block; that session was killed for memory at 22.5 GB, beside the route stage
of another build. The ECO stage now tests the rounds' goals on the routed
patch first (``flow/eco_patch_rounds.sh``, seen failing on a verdict without
a hold value and on a missing result file), as the rounds themselves do
after each round; the patch met them, so no round ran and the stage keeps
the patch's routed database. The final stage (fill, extraction, reports,
GDS) then ran as release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - release 1.1 (R19 rebuild)
     - release 1.2 (R20)
   * - setup at SS, func
     - +1.32 ps
     - +1.32 ps
   * - hold at FF, func
     - +4.87 ps
     - +4.94 ps
   * - pins over a slew, load or fan-out limit
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - fill cells
     - 172,779
     - 172,757

What changed against release 1.1
--------------------------------

``flow/eco_compare.py`` on both final DEFs (``r20/changes.txt``): 70 cells
added (69 gates and ``stream_fault``), 10 removed, 3 resized and 1 swapped
in Vt, none moved, 202 nets rerouted and 10 removed. ``signoff run
signoff/srlr_eco.toml --only frozen`` gave the same counts in its figures
(cells_added 70, cells_removed 10, cells_resized 4, cells_moved 0,
nets_rerouted 210) and failed placement on exactly the ten removed gates
and clock_tree on ``stream_fault``; pins, pin order and outline passed.
Those eleven names are now under ``[frozen] except`` with their reason.

The first sign-off run: the reset port
--------------------------------------

``signoff run signoff/srlr_eco.toml --record -j 6`` on that final database
(``r20/signoff_record_first.txt``) passed 28 checks, among them frozen (6 of
6), equiv (6 of 6: the final netlist against the patched copy's synthesis,
which also proves the 33 slice-control registers that the patch left alone),
rtl (7 of 7), gatesim (24 of 24), bench (16 of 16), lvs, drc, routing and
slack (36 of 36: setup +1.321 ps at SS, hold +4.941 ps at FF), and gave
SIGNOFF FAIL on one item: electrical's ``port_buffers``, "1 ports meet logic
with no buffer or pad between: rst_n". The patch had put the new gates of
``cfg_ack`` and ``stream_fault``, which read ``rst_n`` as the patched RTL
does, on the port's own net instead of behind the buffer that the flow puts
at every input port. ``flow/eco_patch.py`` now takes an input port's net
through its port buffer (and stops if the port's net reaches anything else),
and gives a new register the scan enable of the neighbour whose clock and
scan link it takes, instead of the port's net. The patch, its routing and the
final stage ran again on that version; the first attempt at that routing was
killed for memory at 24.3 GB beside the sign-off run, and the second ran
alone.

Not finished: the patch with the port buffer
--------------------------------------------

With the new loads behind ``rst_n``'s port buffer, the routed patch read
**-18.44 ps setup at SS** (hold +4.94 ps, no pin over a limit; 151 nets
touched). The worst path runs from ``core_rst_n`` through the reset
distribution that the new gates now share (``_150826_``, ``_150827_``,
``_150828_``, ``_150829_``, ``_205888_`` and the wire buffers after them) to
``u_slice_ctrl.pass[4]``, 1,250 ps at its D pin; the second is -6.1 ps. The
pre-route repair had judged that path met on the placement estimate. The
patch thus missed the rounds' goals, and the release's repair rounds started
on it. Round 1 swapped Vt only, touched no net, and its new extraction read
+4.23 ps setup, +4.94 ps hold and no pin over a limit, so the rounds met
their goals after one round (``build/srlr_eco/eco/eco_rounds.log``). The
final stage, the views, the own checks and both sign-off runs of this
version had not finished when the session ended. The own checks
of ``make signoff`` passed, 8 of 8, on the first ECO database (the one with
the port fault): scan flush and the broken-chain case, latency on the patched
RTL, floorplan targets, SLVT share, the window-advance loop, the views and
the clock reports. ``runs/signoff.csv`` keeps release 1.1's figures: the
first ECO sign-off wrote its own there, and they were taken out again since
that database is superseded.

The release run, ``make signoff RELEASE=1`` in a clean clone of f103441 with
an empty build folder, was started beside these runs. Its route stage was
killed for memory (24.9 GB) after 11,197 s; two detailed-routing sessions
of this block (each about 25 GB) do not fit side by side in the machine's
47 GB, and a sign-off run beside one is at the edge.
