R7: first pass through every stage
==================================

R7 takes the RTL of commit 79f57cb, which drops the first status word after
``hresetn``, through every stage of the flow and the full sign-off run. Its
flow is that of commit 213487b with two later settings (the extraction corner
and 14 routing threads). The checkout that ran it is the RTL of 79f57cb with
those flow files. It was started as one ``make final`` from the synthesis on,
and resumed at the clock-tree stage after that stage had stopped in its
reports (see below).

Synthesis and placement
-----------------------

Synthesis gave 154,861 cells (104,288 logic, 21,577 flops, 28,991 buffers and
inverters). The floorplan is that of R6: 289.98 x 193.32 um, an L of
42,044.2 um2. After setup repair and detailed placement the project's checks
read 57.9% of the L, 12.9% SLVT cells and +42.6 ps on the window-advance
loop. Placement timing at SS with ideal clocks was WNS -44.6 ps and TNS
-0.275 ns, within the placement bound of -47 ps, with the worst path from
``dst_ready`` into ``u_out_port.credits[7]``. The stitch gave sixteen ``clk``
chains of 1,300 to 1,302 flops and one ``hclk`` chain of 775.

Clock trees
-----------

The tree builder made one tree for each of the six clock nets (the ``clk``
port, its register root, the three gated branches and ``hclk``), with SLVT
buffers and M5 wire parasitics, and balanced the gated branches against the
free one with 9 delay buffers::

    clock net          sinks   leaf buffers   depth
    clk_regs            8071            820   5 - 6
    sgr_clk            11778           1095   6 - 7
    core_clk            2193            228   4 - 5
    u_wiener_gate      642              63   2 - 3
    hclk                 838             82   2 - 3

The memories' clock pins were held out of the tree and then driven by one
BUFx4 each, beside the memory, from two levels above the nearest register
leaf of their own branch. The tree builder also placed 1,946 dummy loads to
balance leaf loads.

The project's clock report (one corner a session, placement parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - mean insertion (ps)
     - skew (ps)
     - port registers outside 47.2 ps of the mean
   * - SS
     - ``clk``
     - 20,802
     - 380.7
     - 55.6
     - 0 of 171
   * - SS
     - ``hclk``
     - 775
     - 121.7
     - 5.6
     - 0 of 775
   * - FF
     - ``clk``
     - 20,802
     - 252.0
     - 41.2
     - 0 of 171
   * - FF
     - ``hclk``
     - 775
     - 76.7
     - 4.7
     - 0 of 775

The memory clocks arrive 0 to 56 ps after the registers' mean at SS (the
row buffers latest, 411.8 to 436.6 ps), so every memory input needs hold
buffers.

After the tree the SDC was read again, with port budgets from the mean
arrival. Before repair the stage read WNS -98.4 ps, TNS -4.22 ns and a worst
hold slack of -45.4 ps. Setup repair at SS resized 832 cells (765 by Vt
swap) and added 19 buffers, but stopped on the ``dst_ready`` path::

    [INFO RSZ-0094] Found 280 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair at FF, with the scan enable released so that shift paths are
repaired too, found 1,943 endpoints, most of them memory inputs and scan
inputs, and added 2,402 buffers::

    [INFO RSZ-0046] Found 1943 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2402 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree
     - WNS (ps)
     - TNS (ns)
     - worst hold, FF (ps)
   * - before repair
     - -98.4
     - -4.22
     - -45.4
   * - after repair
     - -94.1
     - -1.02
     - +7.1

The path from ``dst_ready`` through the credit adders cannot close: the input
arrives 450 ps into the 943 ps cycle. Commit 0fe33f3 returns the credit from a
registered copy of the handshake, and R8 runs that RTL.

The first attempt at this stage stopped after both repairs, at its first
report::

    [ERROR STA-0562] report_worst_slack -corner is not a known keyword or flag.

Its database was written after the reports, so the 29 minutes were lost.
Commit 213487b writes the database first and reports each corner with
``report_checks -scenes``.

Global routing
--------------

Pin access and global routing took 35 minutes at 8 threads. Twenty rounds of
congestion repair left 111 overflows, 109 of them on M6, in a few gcells
under the row-buffer memories, at a total use of 29% of the tracks::

    Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        951739    465023      48.86%       0 /  0 /   0
    M3       1352318    546875      40.44%       0 /  0 /   0
    M4       1040827    372158      35.76%       1 /  0 /   1
    M5       1026706    139506      13.59%       1 /  0 /   1
    M6        681955    136909      20.08%       2 /  0 / 109
    M7        688091     14472       2.10%       0 /  0 /   0
    Total    5741636   1674943      29.17%       4 /  0 / 111

The router also met ``scan_en`` as one net of 21,581 pins::

    [WARNING GRT-0281] Net scan_en has a large fanout of 21581 terminals.

The functional constraints hold ``scan_en`` at 0, so repair_design had never
seen its slew or load. Commit 563af10 releases it for repair_design at
placement, which builds a tree of about 900 buffers; R8 has it.

On the global routes the timing fell far below the clock-tree stage: WNS
-368.8 ps and TNS -66.3 ns at SS, worst hold -35.3 ps at FF. The worst path
starts at ``u_sgr_filter.u_box.ctx_pix[0][20]``, whose output the placement
estimate gave 6 fF and the global route 30.2 fF, with 395 ps of slew behind
an SDFHx1, and it is launched 90 ps late on the ``sgr_clk`` branch::

    Fanout  Cap   Slew  Delay    Time   Description
         2  30.2  395.5  190.8  669.7 ^ u_sgr_filter.u_box.ctx_pix[0][20]$_DFFE_PP_/QN
         3   5.5  163.7  221.1  890.8 v _246196_/Y (INVx1_ASAP7_75t_R)
    ...
                                -368.8   slack (VIOLATED)

R7's flow had no repair after global routing. Commit b1fb255 adds
repair_design, setup repair and hold repair on the global-route parasitics,
each followed by detailed placement and incremental rerouting, as the stock
flow does; R8 runs it.

Detailed routing
----------------

Detailed routing started from the global routes at 14 threads. The first
attempt stopped at once, because this detailed_route no longer takes layer
flags::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Commit 688527c takes the layers from set_routing_layers. The second attempt
spent 20 minutes on pin access and then ran these passes, partly beside R8
and a CI check:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations at its end
   * - 0
     - 25
     - 34,618
   * - 1
     - 35
     - 6,931
   * - 2
     - 25
     - 5,514
   * - 3
     - stopped at 30%
     - 4,730 so far

The violations fall slowly after the second pass, so many more passes would
have been needed. Routing was stopped there, two hours after it started,
because R7 runs the RTL before the freeze and has no repair on the global
routes: the next routing effort goes to R8. R7 has no routed database, no
fill, GDS, extraction or sign-off run.

What did not run
----------------

The final stage, the GDS stream, the hand-off views, the project's checks on
a routed layout and the full ``signoff run`` did not run on R7, so IR drop,
power, DRC, LVS, antennas, timing on extracted parasitics and gate-level
simulation of a final netlist are unmeasured. The 111 overflows and the
-368.8 ps on the global routes stand as R7's figures.
