Croaker-SRLR integration notes
==============================

Croaker-SRLR (``srlr_top``) is the AV1 super-resolution upscaler and
loop-restoration filter of the decoder pipe, delivered as a flat hard macro on
ASAP7. It sits between the CDEF engine and the frame-buffer writer, takes CDEF
output one slice at a time on ``cdef_``, the slice header and unit parameters
on ``lrp_``, and returns restored pixels on ``dst_``, two a clock at 1.06 GHz.
Software programs it over AHB-Lite on its own 400 MHz clock. The outline is an
L: a 289.98 x 193.32 um box whose northeast quarter is left to the CDEF
engine.
These notes say what the SoC must provide and what it may rely on. What is
seen at the ports and registers is specified in "Croaker-SRLR interface", and
how the block works inside in "Croaker-SRLR specification".

The block is signed off at its own level as release 1.3. Run R22 took the
current RTL (commit c5bf14d) to GDS with the flow of commit 2f54447, and
``make signoff RELEASE=1`` on its build folder gave SIGNOFF PASS, with 28
checks passing at record and 29 at release: setup at SS (+5.4 ps), hold at
every corner (+5.0 ps at FF), slew, capacitance and fanout, LVS, DRC,
routing, IR drop, the netlist against the RTL, the cell count and the die
area of the box fixed at RTL freeze among them. Note that R22's ECO stage
stopped after three rounds, as the flow was then set. Its fourth round was
run on its own, with the stage's script on R22's build folder, and only
after that was the flow set to four rounds. What remains open, and the
limits that the SoC's use must respect, are listed under "Limitations and
open items" below. Every figure below names the run that made it, R22
unless stated otherwise.

Clocks
------

The block has two clocks, asynchronous to each other. Every path between them
belongs to the configuration and status handshake, which goes through two-flop
synchronizers. The constraints bound each of these paths to one core period
for setup and check no hold between the two clocks ("Croaker-SRLR
specification", section "Constraints"). ``hclk`` may stop at any time. The
core goes on, and both crossings complete within a few ``hclk`` cycles after
it runs again.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - pin
     - drives
     - mean insertion, skew (R22, SS / FF)
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 30 / 8 ps
     - south edge, M5, x = 2.508 um
     - the core, the ten memories and the ports ``cdef_``, ``lrp_``,
       ``dst_``
     - 377.0 / 248.9 ps, skew 85.1 / 62.0 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 75 / 8 ps
     - west edge, M4, y = 114.828 um
     - the register file, the fabric side of the crossing, ``irq``
     - 131.6 / 85.1 ps, skew 9.1 / 7.3 ps
   * - both, scan shift
     - 5 ns (200 MHz)
     - 75 / 8 ps
     - as above
     - every scan flip-flop of the clock's own chains
     - as above

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. Every port register is on the ungated tree
and lies within 5% of the period or 30 ps, whichever is larger, of that mean:
within 47.2 ps for ``clk`` and 125 ps for ``hclk``. In R22 none of the 175
``clk`` port registers and none of the 775 ``hclk`` registers lay outside it,
at SS or at FF, on the extracted layout. To the SoC this means that the
block's clock pin must be fed early by the insertion delay, so that the
registers inside meet the CDEF engine's and the writer's registers at the same
edge. The Liberty views carry the insertion delay as clock-tree path arcs and
in the setup and hold arcs at the clock pin, so an SoC timing run with them,
or with the netlist and SPEF, sees it without a manual offset. For example,
R22's SS model asks ``cdef_valid`` for 76 to 89 ps of setup and 307 to 310 ps
of hold at the ``clk`` pin, because the registers inside see the edge 314 to
452 ps later (the model's clock-tree path arcs).

The memories' clock pins are on the register tree of ``clk`` and arrive at
396.8 to 447.3 ps at SS (R22). Three clock gates inside the block stop parts of the
core, see "Clock gating".

Resets
------

``rst_n`` resets the core on ``clk`` and ``hresetn`` the register file on
``hclk``. Both are active low and synchronous, so the SoC's reset controller
must release each synchronously to its own clock, and the clock must run while
the reset is low. Each reset must be held for at least two cycles of its own
clock. They may be asserted and released in any order, together or alone.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what the ports do meanwhile
   * - ``rst_n`` alone
     - empties the core: slices, tail passes, buffered pixels and parameters
       and output beats in flight are lost, and the error state is cleared.
       The configuration in use is kept, and the register file is untouched.
     - ``cdef_ready``, ``lrp_ready`` and ``dst_valid`` are low while
       ``rst_n`` is low and for two ``clk`` cycles after it rises. AHB-Lite
       is served as usual, and a COMMIT stays pending.
   * - ``hresetn`` alone
     - resets the staging registers, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the
       fabric side of both handshakes. The core finishes its frame with the
       configuration it holds.
     - ``hreadyout`` stays high and transfers have no effect. The first
       transfer after ``hresetn`` rises is served normally. The pixel and
       parameter ports are not affected.

After ``rst_n`` the host restarts with a slice that has STRIPE_FIRST set. A
beat offered in the first cycle after the reset can move at the third rising
edge at the earliest. After ``hresetn``, ``STATUS.PENDING`` reads 1 and no
COMMIT is accepted until the register file has seen the core's acknowledge
low, which needs ``clk`` running (``rst_n`` may be low). Software should poll
PENDING before its first COMMIT. The configuration before the first COMMIT is
undefined, so a frame must not start before one has been taken.

At power-up, assert both resets with both clocks running.

Port budgets
------------

Every port is registered right behind its buffer inside the block, so there is
no path from an input port to an output port. The budgets below are the
delays outside the block, counted from the mean clock arrival at the block's
registers (``set_input_delay`` and ``set_output_delay`` on that arrival in
``constraints/func.sdc``). The minimum delay is 0 ps on every port: the block
is checked for hold with inputs that change right at that edge, so the SoC
need not delay its signals, but they must not change before it.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block (max)
     - left inside the block
   * - pixel input
     - ``cdef_valid``, ``cdef_data``, ``cdef_eol``, ``cdef_eos`` in;
       ``cdef_ready`` out
     - ``clk``
     - 380 ps
     - 943 - 380 - 30 = 533 ps, less the register's setup
   * - slice header and unit parameters
     - ``lrp_valid``, ``lrp_data`` in; ``lrp_ready`` out
     - ``clk``
     - 500 ps
     - 413 ps
   * - restored output
     - ``dst_ready`` in; ``dst_valid``, ``dst_data``, ``dst_keep``,
       ``dst_eol``, ``dst_eos`` out
     - ``clk``
     - 450 ps
     - 463 ps
   * - core reset and core scan
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` in;
       ``scan_out[15:0]`` out
     - ``clk``
     - 380 ps
     - 533 ps
   * - AHB-Lite and interrupt
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready`` in; ``hreadyout``,
       ``hrdata``, ``hresp``, ``irq`` out
     - ``hclk``
     - 1.1 ns
     - 2500 - 1100 - 75 = 1325 ps
   * - fabric scan chain
     - ``scan_in[16]`` in; ``scan_out[16]`` out
     - ``hclk``
     - 380 ps
     - --

The budgets were set with a BUFx4_ASAP7_75t_R driving every input and a load
of 4 fF on every output (8 fF on the AHB-Lite outputs and ``irq``). A stronger
load or a weaker driver on the SoC side eats into the block's share. In scan
shift every port has 1 ns outside the block at 5 ns, with 8 fF on every
output.

The pixel input has the shortest budget outside the block because the CDEF
engine is adjacent, so its output registers should sit close to the ``cdef_``
pins across the notch edge. ``lrp_`` and AHB-Lite come from farther away, to
the west edge.

Pins and the notch
------------------

Pins are 0.024 x 0.24 um stubs, on M4 on the vertical edges and on M5 on the
south edge, centred on tracks. Within a group they follow the order below,
and buses run from bit 0 upwards. Positions are pin centres in the block's
coordinates (origin at the southwest corner), from R22's abstract.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge, layer
     - order
     - span, pitch
   * - pixel input
     - 24
     - notch's inner vertical edge (x = 144.99 um), M4
     - south to north: ``cdef_valid``, ``cdef_ready``, ``cdef_eol``,
       ``cdef_eos``, ``cdef_data[0]`` to ``[19]``
     - y = 133.932 to 156.012 um, 0.96 um
   * - restored output
     - 26
     - south, M5
     - west to east: ``dst_valid``, ``dst_ready``, ``dst_eol``, ``dst_eos``,
       ``dst_keep[0]``, ``[1]``, ``dst_data[0]`` to ``[19]``
     - x = 63.516 to 87.516 um, 0.96 um
   * - core clock and reset
     - 2
     - south, M5, next to the southwest corner
     - ``clk``, ``rst_n``
     - x = 2.508 and 3.468 um
   * - parameters, scan, AHB-Lite, interrupt
     - 198
     - west, M4
     - south to north: ``lrp_valid``, ``lrp_ready``, ``lrp_data``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, ``hresetn``,
       ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hready``, ``hclk``, ``hwdata``, ``hreadyout``, ``hresp``,
       ``hrdata``, ``irq``
     - y = 39.948 to 153.42 um, 0.576 um
   * - supply
     - 2
     - M9 straps, see "Supply"
     - --
     - --

The notch is the box's northeast quarter, from (144.99, 96.66) to the
northeast corner (289.98, 193.32), 144.99 x 96.66 um. The block has no rows,
cells, wires or straps in it, and the abstract LEF is clipped to the L, so
the notch is free on every layer for the CDEF engine. Over the L itself the
abstract obstructs M1 to M7 in full and the M8 straps, so the SoC can route
on M8 between the straps and on M9 between the supply pins, but on no lower
layer across the block. Its signals reach the pins from outside the
outline. Inside, signals are routed on M2 to M7 (M1 within the cells) and the
clock trees on M5 to M7.

Supply
------

VDD and VSS are block pins on M9: vertical straps 1.6 um wide at a pitch of
21.6 um, VDD at x = 8.28 um + 21.6 n and VSS at x = 5.08 um + 21.6 n (13 VDD
and 14 VSS straps in R22). West of the notch they run from y = 1.07 to 192.25
um, under the notch to y = 95.66 um. Inside, the grid goes down through
horizontal M8 straps at the same pitch, M7 straps, an M5/M6 mesh at 5.4 um and
M1/M2 rails; the memories' M4 supply pins are joined by M5 straps
(``flow/pdn.tcl``). The M8/M9 width and pitch were taken as the SoC's grid.
The SoC joins its M9 straps to these pins where they line up. If the SoC's
grid has another pitch or offset, the block's upper grid must be rebuilt to
match, which changes the floorplan stage and everything after it.

The specification's limit on static IR drop is 3% per rail. The sign-off
measures the block's own drop, from ideal supplies at the M9 pins to the
cells. In R22, at the 129.2 mW that the sign-off computed for the sustained
workload, the worst drop was 19.2 mV on VDD (2.74%), at row buffer 3, and
18.3 mV on VSS (2.61%), at row buffer 5, both in the band below the notch.
The SoC's own drop down
to the M9 pins adds to this, so the SoC must budget its grid above the block
with the block's share counted as the full 3%. The power behind these figures
rests on the memories' typical-only Liberty, from which the sign-off's power
check took 67.0 mW of the 129.2 mW, so the power and the drop are estimates.

Power
~~~~~

The table gives the power of R22's final database (SHA-256 a90ce980 of the
database) from ``make power`` in the release run, with its extracted
parasitics in the functional mode (``runs/r22/power.rst``). The workload activity is the
sign-off's simulation of the sustained 2:1 workload on the final netlist.
The idle activity comes from a bench on the final netlist that resets both
domains, programs and commits the first frame and then sends no slice data,
with both clocks running (1,886 ns). The memories and the totals include the
limits' allowance for each memory instance (16 mW in all), at idle too,
because the memory models are typical-only. These figures are therefore
estimates.

.. list-table:: Power in mW (R22)
   :header-rows: 1

   * - figure
     - SS workload
     - TT workload
     - FF workload
     - SS idle
     - TT idle
     - FF idle
   * - total
     - 123
     - 129
     - 149
     - 44.0
     - 43.6
     - 51.2
   * - clock network
     - 24.2
     - 26.6
     - 36.8
     - 11.8
     - 12.1
     - 16.8
   * - self-guided unit
     - 22.9
     - 25.1
     - 29.2
     - 0.630
     - 0.301
     - 0.282
   * - memories
     - 67
     - 67
     - 67
     - 20.1
     - 20.1
     - 20.1
   * - leakage
     - 4.23
     - 1.72
     - 1.56
     - 5.08
     - 1.84
     - 1.63

At idle the clock gates leave the self-guided unit at 0.3 mW of its 25.1 mW
and the clock network at 12.1 of 26.6 mW (TT). The self-guided gate's enable
follows the unit's work and its 28-cycle drain (commit 9b655f8), with no hold
time after it; R9's idle figure (0.3 mW of 25.6 mW) came from the earlier RTL,
whose 1,023-cycle hold had run out before its idle window began. The idle activity annotates 22.5% of
the pins (the netlist's named nets and the pins of registers, clock gates and
memories), and OpenSTA propagates the rest.

Scan
----

Every flip-flop is a scan flip-flop (SDFH), stitched into 17 chains by
placement. Chains 0 to 15 hold the ``clk`` flip-flops and chain 16 the
``hclk`` ones, so no chain mixes clocks. No chain ends on a synchronizer's
first stage. The chain ports are on the west edge, and each chain starts and
ends there.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops (R22)
     - inverts
   * - 0 to 6, 8 to 13
     - ``clk``
     - 1,338 each
     - no
   * - 7, 15
     - ``clk``
     - 1,339 each
     - yes
   * - 14
     - ``clk``
     - 1,340
     - no
   * - 16
     - ``hclk``
     - 775
     - yes

The scan flip-flop has only an inverted output, so every stage inverts and a
chain of odd length inverts the shifted data. The longest chain needs 1,340
shift cycles. ``scan_en`` high selects the scan input of every flip-flop and
opens all three clock gates. ``scan_mode`` is held high in every test mode;
no logic reads it, because every reset is synchronous and no clock is
multiplexed, and the pin is kept for the SoC's test controller. Shift runs
both clocks at 200 MHz (the ``shift`` mode). Capture with ``scan_en`` low uses
the functional paths.

In R22 the project's scan flush test shifted a pattern through all 17 chains of
the final database and passed, and the same test failed on a copy with a
broken chain (chain 5 alone), as it must. No ATPG patterns have been generated, so the fault
coverage is not known. The chain order is in the final netlist; no separate
scan description is written.

Clock gating
------------

Three integrated clock gates switch parts of the core, each with its test
enable on ``scan_en``. Every enable comes from a flip-flop and is forced on
during ``rst_n`` and for 15 cycles after it, so that every register behind a
gate sees its synchronous reset.

.. list-table::
   :header-rows: 1

   * - gate
     - what it switches
     - enable
   * - ``u_core_gate``
     - upscaler lanes, horizontal Wiener filter, row-buffer logic
     - while a slice is in work and for 30 cycles after the last window
       advance
   * - ``u_wiener_gate``
     - the two vertical Wiener filters
     - while a slice with a Wiener unit is in work and for 40 cycles after
   * - ``u_sgr_gate``
     - the self-guided filter
     - follows the unit's work and its pipeline drain (see "Croaker-SRLR
       specification", section "Resets and clock gates")

The ports, the window-advance loop, the slice control and the register file
run on the ungated clocks. The self-guided unit once returned wrong pixels
when its clock stopped between passes: it took its pass starts from the
ungated pass stream and, with its clock running, the start of a pass that had
no self-guided unit. Commit 9b655f8 passes the unit only the starts and events
of slices that use it, and the gate's enable now follows those slices and the
unit's 28-cycle drain, with no hold time after it. The bench run
``clock_stop`` stops the unit's clock between passes, between slices and
between frames and pauses the input for 1,500 to 4,000 cycles between two
self-guided slices; it failed on a copy of the earlier RTL with its hold cut
short and passes on the present RTL. Gate-level simulation of R22's synthesized and
final netlists from three random starts and from all ones passes (the
sign-off's gatesim check, 24 items). Whether the SoC may stop
``clk`` itself while the block is idle has not been specified or tested, so
the SoC should keep it running whenever a frame may be in work.

Slice order
-----------

The block keeps no frame store, so the CDEF engine and the software that
sequences it must deliver slices in the order that the block's row buffers and
context store follow. The rules are given in full in "Croaker-SRLR interface",
sections "Geometry of a slice", "Pixel input", "Parameters" and "Ordering
rules". In short:

- A plane is cut into stripes one restoration stripe high (64 luma rows, 32
  chroma rows in 4:2:0, offset by 8 and 4 rows), and a stripe into slices of
  64 source columns, left to right. The last slice of a stripe holds the
  columns that are left, however few.
- The slices of one stripe of one plane arrive consecutively, from the one
  with STRIPE_FIRST to the one with STRIPE_LAST. Stripes and planes may then
  come in any order, for example luma stripe 0, Cb stripe 0, Cr stripe 0,
  luma stripe 1.
- For each slice the CDEF engine sends the two rows above the stripe, then
  the two rows below it, then the stripe's rows top to bottom. The rows above
  and below are deblocked rows, not CDEF output, except at the plane's top and
  bottom, where they are clamped CDEF rows.
- Each slice's header and unit words go on ``lrp_``. Pixels and parameters are
  independent streams, but the first slice of a frame must carry
  FRAME_FIRST, and its COMMIT must have completed at least 10 ns before that
  header is accepted.
- The next frame's FRAME_FIRST header can wait at the port when software
  commits ahead: while a one-slice frame's header has
  taken its set and waits behind a frame in work, and a newer COMMIT is
  pending, the port takes no FRAME_FIRST header until that frame starts, and
  other words at half rate. ``lrp_ready`` then rises only for a word that is
  already offered, so the parameter source must raise ``lrp_valid`` without
  waiting for ``lrp_ready``, as "Croaker-SRLR interface", section "Streams",
  requires.
- While ``dst_`` is stalled the block stops taking pixels and parameters
  once its buffers are full, so the receiver of ``dst_`` must never wait for
  transfers on ``cdef_`` or ``lrp_``.

A header for another plane or stripe before STRIPE_LAST, or a malformed
stream, sets a bit of ``IRQ_STATUS`` and the block drops the rest of the
stripe, which is the stripe that holds the faulty word or beat. Stripes before
it come out whole, and it resumes at the next header with STRIPE_FIRST. The
stripes after it need not wait: their headers and pixels can follow the faulty
ones at full rate. A stray unit word between two stripes drops one pixel
slice and no stripe, unless the stripe before was dropped for an error: then
it is taken with that stripe's words and drops no pixel slice, so the host
sends no pixel slice for it. Software that sees an error bit and then no progress on
``dst_`` while it offers input can reset the core with ``rst_n`` and restart
with a STRIPE_FIRST slice.

Registers
---------

The register map, the reset values and the commit rules are in "Croaker-SRLR
interface", sections "Registers" and "Commit". Software writes the frame
registers (``FORMAT`` and one bank for luma at 0x100 and one for chroma at
0x180), then writes 1 to ``COMMIT`` at 0x004. The core takes the committed set
when the parameter port accepts the next header marked FRAME_FIRST, and
PENDING clears within 25 ns of that. The set goes into use when that header's
slice starts, so a frame never mixes two configurations, except after
``rst_n``: a set already taken for a FRAME_FIRST header whose frame had not
started goes into use at the reset. When a one-slice frame's FRAME_FIRST
header waits behind a frame still in work and a new COMMIT is pending, the
port holds the next FRAME_FIRST header until that frame starts, so PENDING
clears within 25 ns of its acceptance. After a stream, parameter or order
error and until the next ``rst_n`` there is no such hold: the second header
is accepted and PENDING stays 1 until the first one's frame starts, up to
about 8.3 us. Each frame gets its own set in both cases. A second COMMIT while one is pending is rejected at once and
sets ``IRQ_STATUS.REJECTED``, so software polls ``STATUS.PENDING`` before it
commits. The register file has zero wait states and always answers OKAY, and
only word transfers have an effect. ``ID`` reads 0x534C5231.

Memories
--------

The ten memories are the kit's example models: seven ``fakeregfile_64x64``
(row buffers), two ``fakeregfile_128x64`` (A/B stores) and one
``fakeram_256x64`` (context store). Each sits behind a wrapper
(``srlr_rf_64x64``, ``srlr_rf_128x64``, ``srlr_ram_256x64``) that drives its
inputs from flip-flops and registers its read data, so a read takes two cycles.

The models have a typical timing view only and no layout. The constraints
therefore derate the memories by 10% early and late, twice the cells' 5%, and
the GDS keeps them as empty cells under their own names. Every figure that
rests on them is an estimate: the timing of paths into and out of the
memories, the power (the memories' Liberty gave about half of R22's 129.2 mW),
the IR drop, and the area of the ten macros (2,902.6 um2). The SoC's own
memory views must replace them before the block can be signed off for the
chip. A replacement with another size or pin edge changes the floorplan,
which is derived from the macros' sizes and pins, and may change the outline;
the whole flow must then run again.
The wrappers' behaviour (registered inputs, registered read data, the old word
on a read of the word being written, no read in a write cycle of the
single-port RAM) is what the logic needs from any replacement.

Hand-off views
--------------

``make views`` builds the views from one final database into
``build/srlr/views/`` and reads each one back as an integrator's tools would.
OpenROAD loads the LEF and the Liberty and links both netlists against the
cell and memory views, and KLayout compares the GDS's outline with the LEF's.
The views are built, never committed, and ``MANIFEST`` names the database,
its SHA-256 and the commit. The last build was from R22's final database
(SHA-256 a90ce980 of the database, commit 2f54447), in
``make signoff RELEASE=1``. Every view read back, and the abstract check
failed on each of its three broken abstracts, as it must.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``srlr_top.gds``
     - the memories (``fakeregfile_64x64``, ``fakeregfile_128x64``,
       ``fakeram_256x64``) are empty cells
   * - abstract
     - ``srlr_top.lef``
     - the L-shaped outline with the notch free on every layer, signal pins on
       their edges (M4 west and notch-west, M5 south), supply pins on M9,
       obstructions over M1 to M7 and the M8 straps
   * - Liberty
     - ``srlr_top_ss.lib``, ``srlr_top_ff.lib`` and their ``_min.lib``
     - one corner a session, from the SDC without driving cells; the port
       arcs hold the block's on-chip variation, so the top derates no arc of
       the macro
   * - netlists
     - ``srlr_top.v``, ``srlr_top_pwr.v``
     - without and with supply pins
   * - parasitics
     - ``srlr_top_SS.spef`` (and ``_TT``, ``_FF``)
     - one extraction, since the kit has one rule set
   * - constraints
     - ``srlr_top_func.sdc``, ``srlr_top_shift.sdc``
     - each mode's constraints as the sign-off read them
   * - reference model and its cases
     - ``model/``, ``tests/cases/``
     - committed; ``make model-check`` runs it on every case

The reference model runs on the SoC's own streams: ``make model-check``
replays the committed cases, and the README says how to run it on a capture
of one's own.

Limitations and open items
--------------------------

Open, or met without margin, in R22:

- Setup at SS is met by 5.4 ps (``u_sgr_filter.queue_count[0]`` to
  ``u_sgr_filter.u_box.ctx_sq[4][37]``, the self-guided unit's context
  load), TT and FF by 145.4 and 200.9 ps. The worst path launches 67.0 ps
  after it captures inside the self-guided clock tree. Registering the
  context select a cycle earlier would give this path a margin of its own,
  and that change has not been made.
- Hold at FF is met by 5.0 ps only. Flat timing at the top can read hold
  inside a block a few picoseconds worse than the block alone.
- The static IR drop is 2.74% against 3%, see "Supply".
- The block synthesizes to 155,488 cells against the 50,000 of the
  Croaker-SRLR requirements. Without buffers and ties it has 146,722, close
  to the sign-off's limit of 150,000. The specification's sizing section
  gives the breakdown by unit.
- The signed-off database comes from R22's build folder, in which the fourth
  ECO round ran on its own after the stage had stopped at three rounds. Run
  R23, the full flow from an empty build folder at commit 2f54447, gave the
  same final DEF, netlist and timing report; the sign-off was not run on it.
- The bench catches 28 of 30 mutants, and 15 of 20 in control logic. The
  specification's "Surviving mutants" gives the reason for each survivor.
  One of them (107, a stray unit word in place of a header in the one cycle
  in which the pass engine is idle) has no better test yet.

Limits of the implementation, which the SoC's use must respect:

- ``LANES`` is 2. The ports and the floorplan are built and tested at 2
  only.
- A slice and its tail pass hold at most two tile-column edges together, and
  the unit list of a slice at most eight units.
- After a stream error the rest of the stripe is lost.
- The 12-cycle bound from ``cdef_`` to the row buffers is met with no margin.

Not done for the chip:

- The memory models are typical-only stand-ins, see "Memories".
- The M8/M9 pitch and offset are assumed, see "Supply".
- No ATPG has run, see "Scan".
- The reference model has not been compared with a reference decoder,
  because none is installed. It follows the AV1 specification's text and is
  checked against a second, separately written form of the same text.
