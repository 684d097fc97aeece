R9: the first routed layout and the first full sign-off
=======================================================

R9 runs the frozen RTL of commit 0fe33f3 from an empty build folder with
``make final`` through every stage to the GDS, then ``signoff run
signoff/srlr.toml --record`` and the project's own checks on the result. The
flow is that of commit 654254a up to global routing, 1724e3a for detailed
routing, and fe3b0a4 for the final stage (fillers of every Vt, the
extracted parasitics read back). The comment of the router's bound was
corrected afterwards (commit 1d9eafb); the script's commands are
unchanged. That content change made a later ``make`` of the project's checks
start the router again, which was stopped during pin access; its log
replaced the router's log of R9, whose figures below were read before.
The route stage's database was kept (its date was then set after the new
stamp, so that make would not route again in this run), and the checks after
it were run by their commands rather than by make. Every stage ran at a fixed thread count:
8 for the stages up to global routing and the final stage, 14 for the
detailed router.

Synthesis to clock trees
------------------------

Synthesis, floorplan, placement and the clock trees gave exactly R8's
figures (the flow is deterministic at a fixed thread count): 154,686
synthesized cells, WNS -18.0 ps and TNS -0.129 ns at placement, and after the
clock trees WNS -29.0 ps, TNS -0.116 ns at SS and hold +7.2 ps at FF.
Synthesis took 15 minutes, floorplan to placement 15, clock trees 20.

Global routing
--------------

M6 and M7 now keep a tenth of their tracks for the detailed router instead of
a quarter (commit 654254a), since R7's only overflows were on M6 over the row
buffers, where the memories block M1 to M4 and leave M6 the only horizontal
layer. Pin access took 10.5 minutes, global routing 8 minutes with 14 of its
20 extra rounds, and left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              951373        474481           49.87%             0 /  0 /  0
    M3             1352318        521854           38.59%             0 /  0 /  0
    M4             1040827        349855           33.61%             0 /  0 /  0
    M5             1026706        125233           12.20%             0 /  0 /  0
    M6              883012        170794           19.34%             0 /  0 /  0
    M7              895140         16966            1.90%             0 /  0 /  0
    Total          6149376       1659183           26.98%             0 /  0 /  0

The repair on the global routes ran for the first time on this design:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair_design
     - 104 slew violations: 175 buffers, 43 cells resized
   * - setup repair at SS
     - from WNS -122.7 ps, TNS -36.9 ns over 1,568 endpoints to -62.3 ps,
       -1.006 ns over 100; 2,242 cells resized (2,039 of them to a faster
       Vt), 47 buffers, 4 removed
   * - hold repair at FF, ``scan_en`` released
     - 471 endpoints, 562 hold buffers, worst hold +10.0 ps after
   * - incremental rerouting after each
     - no overflow

At the end of the stage (global-route parasitics) the worst setup slack was
-63.7 ps with TNS -0.973 ns at SS, from ``dst_ready`` into
``u_out_port.fifo_count[5]``, and the worst hold +6.2 ps at FF. No antenna
violation was found; the kit's technology LEF states no antenna rules.

Detailed routing
----------------

The detailed router ran at 14 threads, bounded at pass 4 (``-droute_end_iter 4``, five passes) so that the
whole sign-off runs in the same session (commit 1724e3a). It took 56.6
minutes, pin access included:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 50,545
   * - 1
     - 8,155
   * - 2
     - 6,713
   * - 3
     - 280
   * - 4
     - 52

This converges far faster than R7, whose third pass still left 5,514. The 52
left are summarized by ``scripts/drc_summary.py``: 40 of them lie within
1 um of the notch's inner corner at (144.99, 96.66)::

    violations: 52
    type                             layer    count
    Lef58EolKeepOut                  M5          15
    Lef58EolKeepOut                  M4           5
    Short                            M5           4
    Metal Spacing                    M4           4
    Recheck                          M2           4
    Short                            M2           3
    Lef58EolKeepOut                  M2           3
    ...
    densest 10 x 10 um areas (lower left corner, um):
      (  140.0,    90.0)      40
      (   30.0,    20.0)       7
      (   20.0,    20.0)       4
      (   80.0,   140.0)       1

At the corner, wires of eleven nets, one of them a row buffer's read data,
run into the notch's routing obstruction (shorts and spacing on M2 to M7
with "obstruction" as one source) or into each other. The notch blocks every
layer, so every route that passes the corner is squeezed into the cells'
side of it. The cause to remove in closure is the corner itself: a placement
blockage and a routing keep-out band along the notch's edges near the
corner.

The routing ECO stage (``make route-eco``, the router continued on the routed
database with its default bound) ran one pass over the whole die in 8.75
minutes and left 46, the same corner violations, so it was stopped and the
final stage reads the route stage's database. No antenna violation was
found on the routed wires.

Final stage and GDS
-------------------

The first final stage stopped on ``[ERROR DPL-0050] No fillers found for
RVTN``: rows of R and SL cells need fillers of their own implant. Commit
f96e929 lists the fillers and decaps of all three Vts. Its timing reports
also timed ideal wires, since the extracted parasitics were written but not
read back (+83.8 ps at SS); commit 36abbe0 reads them at both corners.

The final database has 340,097 instances: 164,910 standard cells (buffers
8,321, timing-repair buffers 4,844, clock buffers and inverters 4,644,
inverters 20,170, flops 21,596, logic 104,577, ties 755), 169,804 fillers and
decaps, 5,373 taps and the 10 memories. The GDS streamed with the platform's
layer map and no error; the memories stay empty cells, as their models have
no layout.

Timing on the extracted parasitics of the final stage (func mode, one
extraction rule set for both corners):

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup (ps)
     - TNS (ns)
     - worst hold (ps)
   * - SS, ``clk``
     - -73.7
     - -1.70
     - +23.8
   * - SS, ``hclk``
     - +399.8
     - 0
     - +31.2
   * - FF, ``clk``
     - +164.0
     - 0
     - -3.7
   * - FF, ``hclk``
     - +864.2
     - 0
     - +9.0

The worst setup path now lies inside the self-guided box sums, from
``u_sgr_filter.u_box.ctx_sq[0][344]`` to ``ctx_vsq[0][410]``: 21 cells of
adder logic, the last an OAI21x1 with 107.6 ps into the flop, and a launch
clock 69.7 ps later than the capture clock, on two branches of the
self-guided unit's gated tree (``clkbuf_1_0_0_sgr_clk`` against
``clkbuf_1_1_0_sgr_clk``). The ``dst_ready`` path that led before the
routes now has slack at SS. On the extracted layout 15 endpoints fail hold
at FF by at most 3.7 ps. The twelve worst all end in the self-guided unit:
eight are scan-shift paths into scan inputs (seven from
``u_out_port.wiener_delay``) and four functional paths (from
``u_out_port.slot_in``, ``ev_lanes`` and ``event_pixels``).

Hand-off views
--------------

``make views views-test-lef`` built every hand-off view from R9's final
database in about 13 minutes: the abstract LEF clipped to the L
(289.98 x 193.32 um, class BLOCK), Liberty at SS and at FF (one corner a
session, from the SDC without driving cells), the netlist with and without
supply pins, the SPEF, and one SDC per mode. The LEF's own notch check passed
on the clipped abstract and failed, as it must, on the unclipped one and on a
copy with an obstruction put into the notch's corner. The views are built,
never committed.

Sign-off
--------

``signoff run signoff/srlr.toml --record -j 11`` ran in full on R9's
synthesized netlist, final database and GDS, both modes, at SS, TT and FF,
with parasitics that it extracts itself, in 78 minutes. Its lines per check,
in the order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  lvs          6 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   7 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        33 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 5 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    FAIL  routing      3 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL srlr (not signed off): 22 passed; failed: rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run started before ``signoff/pending`` listed its failing checks, so the
verdict reads FAIL; each failing check now has a row there.

Worst paths per mode and corner, from the sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - path
     - worst hold (ps)
     - path
   * - func, SS
     - -73.7
     - ``u_sgr_filter.u_box.ctx_sq[0][344]`` to ``ctx_vsq[0][410]``
     - +23.8
     - ``u_box.ctx_vsq[0][316]`` to ``ctx_vsq[0][194]``
   * - func, TT
     - +98.3
     - ``dst_ready`` to ``u_out_port.fifo_count[5]``
     - +9.2
     - ``event_pixels[80]`` to ``u_sgr_filter.u_box.pix1[2][10]``
   * - func, FF
     - +163.3
     - ``dst_ready`` to ``u_out_port.fifo_count[5]``
     - -3.7
     - ``u_out_port.wiener_delay[0][88]`` to ``u_sgr_filter.u_box.sq1[1][26]`` (scan input)
   * - shift, SS
     - +611.9
     - ``u_cfg_cdc.status_word[17]`` to ``core_slice_count[13]`` (bounded crossing)
     - +23.8
     - as in func
   * - shift, TT
     - +719.4
     - as at SS
     - +9.2
     - as in func
   * - shift, FF
     - +781.3
     - as at SS
     - -3.7
     - as in func

The failing items and their causes:

- slack: setup at SS in func, 147 of 43,807 endpoints, 1.702 ns in all;
  hold at FF in both modes, 15 endpoints, 25.3 ps in all.
- electrical: slew over 320 ps on 371 pins at SS (worst 482.5 ps at
  ``u_sgr_filter.box_a[33]`` SI), 26 at TT, 11 at FF, the same in both
  modes. The flow's last slew repair ran on global-route parasitics.
- lvs: 6 shorts, the router's (``_030165_`` to ``_076817_`` to
  ``_081978_``, ``_081972_`` to ``_083124_``, ``_082512_`` to a row
  buffer's ``macro_data[40]``, and three more); the check traced the GDS's
  metal to the cells' pins, as the kit has no LVS deck.
- routing: 46 violations of the technology LEF's rules, the detailed
  router's leftovers: most at the notch's inner corner, two end-of-line and
  spacing markers between a net and the supply straps at (28.5, 29.2 to
  30.0), and one V3 cut spacing at (39.3, 22.6).
- drc: 2 M5 and 1 V4 spacing markers at (144.78, 96.71), the notch's inner
  corner; the deck ran on 116 of the die's 580 windows, and 80,389 markers
  of 15 rules that stock blocks also break were not judged.
- rtl: 5,737 RTL registers without a partner in the final netlist. Register
  arrays that synthesis maps to flip-flops (``centre_ctx``, ``unit_table``
  and others) get generated names; the 83 registers counted different, such
  as ``htaps0``, read them (``htaps0 <= unit_table[...]``), and 238 are
  undecided. Equivalence of the final netlist to the synthesized one is
  proved and both netlists pass gate-level simulation, so the check's
  register matching, not a known defect, is the gap; synthesis that keeps
  the arrays' names is the next step.

Static IR drop at the workload's power (135 mW): VDD 19.3 mV worst
(2.76%), VSS 18.5 mV (2.64%), against 3%.

The project's own checks on the final database: floorplan and scan targets
pass (61.1% of the L without fillers, 17 chains of 1,301 to 1,303 and 775
flops), SLVT 16.0% of cells, the window-advance loop +76.5 ps on the
extracted layout, the clock report with no port register outside 47.2 ps of
the mean (``clk`` mean 370.9 ps and skew 94.3 ps at SS, 248.1 and 69.9 ps at
FF; ``hclk`` skew 11.1 ps at SS), the scan flush of all 17 chains and its
broken-chain case, the four-state reset simulation and the latency test
(12 cycles over 252 pairs).
