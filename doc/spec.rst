Croaker-SRLR specification
==========================

Croaker-SRLR is the AV1 super-resolution upscaler and loop-restoration filter
of a 4K television SoC. Each of the SoC's two AV1 decoder pipes has one
instance. The block takes CDEF output in slices one restoration stripe high
and 64 source columns wide, upscales it horizontally with the normative 8-tap
filter, applies the Wiener or self-guided restoration that each restoration
unit asks for, and returns the restored pixels two a clock. The result is
bit-exact to the AV1 specification ("AV1 Bitstream & Decoding Process
Specification", sections "Super resolution process" and "Loop restoration
process") for 8- and 10-bit video.

The block is hardened flat on ASAP7 at 1.06 GHz (943 ps) as ``srlr_top``. It
has two clocks, ``clk`` for the core and ``hclk`` (400 MHz, asynchronous) for
the AHB-Lite register file. The port-level behaviour is given in the interface
document ("Croaker-SRLR interface"); this document covers how the block works
inside.

Sizing
------

``LANES`` (pixels per clock) is 2. One instance must restore a 4K 4:2:0
frame in 8.83 M cycles (1.06 GHz / 120). At 2:1 a luma frame of 3840 x 2160
is 34 stripes of 30 slices, and each slice of 64 rows and 128 restored columns
has a budget of 4,900 cycles. Ten memories hold the rows and the
self-guided intermediate values:

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - words x bits
     - content
   * - row buffers (7)
     - ``fakeregfile_64x64``
     - 64 x 64
     - one upscaled row of the slice, two columns a word
   * - A/B store, radius 1
     - ``fakeregfile_128x64``
     - 128 x 64
     - A/B of the previous pass's row, double-buffered
   * - A/B store, radius 2
     - ``fakeregfile_128x64``
     - 128 x 64
     - A/B of the odd rows, two rows
   * - context store
     - ``fakeram_256x64``
     - 256 x 64
     - left context of each row between slices, and the lower edge rows

Each memory is behind a wrapper (``srlr_rf_64x64``, ``srlr_rf_128x64``,
``srlr_ram_256x64``) that registers its read data. Address, data and enables
come from flip-flops, so a read has a latency of two cycles.

Data flow
---------

A pixel beat passes these units, with the cycle count from its acceptance at
``cdef_`` to the row-buffer write:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cycles
   * - ``srlr_in_port``
     - input register, and a FIFO of one source row (32 beats) whose head is
       a register
     - 2
   * - ``srlr_phase_stepper``, ``srlr_src_window``
     - push into the source window, then the one-cycle window advance that
       launches a column pair
     - 2
   * - ``srlr_upscale_lane`` (x2), ``srlr_upscale_coef``
     - tap select and coefficient lookup, 8-tap sum, Round2 by 7, clip
     - 4
   * - ``srlr_wiener_h``
     - 7-tap horizontal Wiener sum of the column three to the left
     - 3
   * - ``srlr_rowbuf``
     - write register into the row buffer of the newest row
     - 1

That is 12 cycles from the input port to the row buffers, exactly the limit.
The newest row bypasses the row buffers at a fixed offset, so the upscaler
cannot be made deeper without moving that offset, and there is no cycle left
for retiming on this path. From the window on, the datapath is a free-running
pipeline with a valid bit per stage. Flow control acts only at the window
advance, which launches two output columns when the output FIFO has credit,
the window holds the source pixels that the carry asks for and the unit
parameters of the slice are present.

The vertical stage reads a column pair from the six older row buffers and
meets it with the bypassed newest row. ``srlr_wiener_v`` and the self-guided
unit (``srlr_sgr_filter`` with ``srlr_sgr_box`` and ``srlr_sgr_ab``) restore
the column pair three columns to the left, and ``srlr_out_port`` picks the
result by the column's unit type.

A slice of a stripe with ``R`` rows takes ``R + 5`` row passes: two upper edge
rows, the ``R`` stripe rows, two lower edge rows from the context store, and a
copy pass that repeats the last lower row. The first upper row is written into
two row buffers, because the specification's stripe rule makes the third row
above the stripe equal to the second. For a full luma slice this is 69 passes
of 64 cycles, 4,416 cycles, and row turns of two cycles bring it to about
4,560 against the budget of 4,900. The slice engine is described in detail
below.

Clocks, resets and crossings
----------------------------

``clk`` clocks the whole core and ``hclk`` the register file and the
``hclk`` side of the two crossings. Both resets are synchronous at their own
pin. Inside the core ``rst_n`` is registered once before it fans out, and the
ports hold ``cdef_ready``, ``lrp_ready`` and ``dst_valid`` low for two cycles
after it rises, so no port accepts or offers a transfer while any register
behind it is still in reset.

The configuration crosses into ``clk`` by a four-phase handshake. COMMIT
copies the staging registers into a shadow set and raises the request. The
core copies the shadow set into its own configuration when it accepts a slice
header with FRAME_FIRST while the synchronized request is high, and then
raises the acknowledge. The shadow set has no reset and does not change from
the request's rise to the acknowledge's fall, so the copy never sees it move.
A COMMIT while one is pending is rejected at once instead of stalling the
fabric. Status (busy, slice count and error flags) crosses back the same way,
and error flags stay set on the ``clk`` side until they have been carried
across.

Clock gates (``srlr_clock_gate`` around the kit's integrated clock gate, with
the test enable on ``scan_en``) switch off the self-guided unit, the Wiener
path and the idle core. Their enables are forced on while reset is active and
for a few cycles after it, so that every register behind a gate sees its
synchronous reset. Port registers and the window-advance loop are never behind
a gate.

Test
----

Every flip-flop is replaced by a scan flip-flop after the floorplan, and the
chains are stitched by placement: 16 chains on ``clk`` and one on ``hclk``,
with no chain ending on a synchronizer's first stage. The scan ports are in the
RTL, with ``scan_out`` tied low until insertion.


Slice engine
------------

The core processes one slice at a time as a sequence of row passes. A pass
brings one new source row through the upscaler into a row buffer and, in the
same sweep, restores the output row three rows above it. Columns move in pairs:
each advance of the source window launches two upscaled columns, and a small
token follows every launched pair through the datapath. The datapath itself is
a free-running pipeline without stall enables, so a token is the only thing
that says whether a stage holds real data and what that stage must do with it.

The slice control has two engines. The header engine takes a slice header,
checks it against the stripe order, computes the slice's geometry and asks the
parameter sequencer for the slice's unit words. It runs one slice ahead of the
pass engine, so the setup of slice k+1 overlaps the passes of slice k. The pass
engine runs the R + 5 passes of a slice and, after a stripe's last slice, the
R + 5 passes of the tail.

Passes
~~~~~~

For a stripe of R rows, pass p brings newest row n = p - 2 and restores row
p - 5:

.. list-table::
   :header-rows: 1

   * - pass
     - newest row
     - source of the new row
     - row buffers written
   * - 0
     - -2
     - input FIFO (upper edge row 0)
     - two (rows -3 and -2)
   * - 1
     - -1
     - input FIFO (upper edge row 1)
     - one
   * - 2 to R + 1
     - 0 to R - 1
     - input FIFO (stripe rows)
     - one
   * - R + 2, R + 3
     - R, R + 1
     - lower-row area of the context store
     - one
   * - R + 4
     - R + 2
     - none (copy of row R + 1)
     - none

Passes 5 to R + 4 produce output. The tail pass has the same structure, but
every row comes from its stored left context, extended on the right with the
last source pixel (right-edge clamp), and it writes no context back.

A new row is written to buffer (p + 1) mod 7, and pass 0 also writes buffer 0.
The column event of word j holds rows n - 6 to n: six rows are read from the
older buffers, issued two cycles ahead of the write, and row n is taken from the
write register. In pass 0 row n - 1 is also taken from the write register, and
in the copy pass row n repeats the read of row n - 1.

Pipeline stages
~~~~~~~~~~~~~~~

Stage numbers count cycles from the advance that launches a pair (stage 0).
Lane latencies come from ``srlr_pkg``.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - what happens
   * - 0
     - window, stepper
     - advance: shift by 0, 1 or 2 pixels, pop a beat, step the phases
   * - 1
     - upscaler lanes
     - window, offsets and phases presented from registers; unit lookup starts
   * - 5
     - ``srlr_wiener_h``
     - upscaled pair with its horizontal taps (looked up for column c - 3)
   * - 6
     - ``srlr_rowbuf``
     - read command for the six older rows
   * - 8
     - ``srlr_rowbuf``
     - pixels and horizontal sums of the pair; write command registered
   * - 10
     - event
     - seven rows of the word, unit type, vertical taps, set and weights
   * - 10 + ``WIENER_V_LATENCY``
     - ``srlr_wiener_v``
     - Wiener result
   * - 10 + ``SGR_LATENCY``
     - ``srlr_sgr_filter``
     - self-guided result; the output port selects here
   * - 11 + ``SGR_LATENCY``
     - ``srlr_out_port``
     - packed beat written to the output FIFO

A beat that goes straight through reaches the row-buffer write 12 cycles after
``cdef_`` accepts it: input register, FIFO head, window push, launch, four
cycles of upscaler, three of horizontal Wiener pass and the write register. The
top checks this sum at elaboration, and an assertion checks that the upscaler's
valid bit meets the stage-5 token in every cycle.

Window advance
~~~~~~~~~~~~~~

The window holds twelve source pixels, starting at tap 0 of the lane-0 column.
The stepper keeps the 14-bit fraction of both lanes and the lane-1 offset (0 or
1). The advance closes in one cycle with no timing exception::

    carry2  = frac0 >= 32768 - 2 x STEP        (registered threshold)
    advance = go and (first ? count >= 9 : carry2 ? count >= 11 : count >= 10
                      or the whole row is in the window)
    shift   = first ? 0 : 1 + carry2
    frac'   = (frac + 2 x STEP) mod 16384      (both lanes, beside the compare)
    offset' = offset xor carry2 xor carry2 of lane 1

``go`` is a register that already holds the output credits, and a pass starts
only once its unit table is complete. A beat is popped when the shifted window
has room for two pixels, so the pop also settles in the same cycle. Pixels that
arrive in a cycle are not counted toward that cycle's advance.

At a tile-column edge the stepper loads the fractions of the pair that holds
the edge column from values that the header engine computed ahead of time,
from the fraction of ``INIT_POS + e x STEP`` (a 13-cycle shift-and-add). The
slice control marks the pair one cycle ahead, so the load is a multiplexer
select from a register. Because ``pos(x)`` is linear in x, the loaded values
equal the carried sum. Up to two edges are loaded for a slice and its tail
together.

The header engine finds where a slice ends with a walker that steps one
column a cycle from the slice's start position: the slice upscales the columns
whose source position stays below ``E_k - 4``, capped at ``DST_WIDTH``. The
walker's end position is the next slice's start and the tail's start.

Left edge and left context
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first slice of a stripe the window starts at source column
``srcXPx(0) - 3`` (-4 or -3). It is loaded with 4 or 3 placeholders that take
the row's first pixel from the first beat, and ``srlr_wiener_h`` repeats
upscaled column 0 as its history. In every other slice a pass starts from the
row's left context: the last 7 source pixels and the last 6 upscaled pixels of
the same row in the previous slice. The context for pass p + 1 is read during
pass p. At the end of each pass, once the whole row is in the window, the last
seven source pixels are captured, the last six upscaled pixels follow from
``srlr_wiener_h`` six cycles after the last advance, and the three words are
written back.

Context store
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 3p to 3p + 2 (p = 0 to 67)
     - left context of pass p's row: source pixels 0 to 5, then source pixel
       6 with upscaled pixels 0 to 4, then upscaled pixel 5 (10 bits each)
   * - 204 to 225
     - lower edge rows of an even slice, 11 words a row, 6 pixels a word
   * - 226 to 247
     - lower edge rows of an odd slice

Requests are granted by fixed priority: the pass engine's context reads and
writes, then the lower-row reads for passes R + 2 and R + 3, then the input
port's lower-row writes. The input port writes rows 2 and 3 of every slice's
pixel stream to the area of the slice's parity. It accepts the first lower-row
beat of a slice only when that area has been released by the slice that used it
before, two slices earlier. The pass engine releases an area after the slice's
pass R + 3, or when it drains a dropped slice's pixels. A narrow slice whose
pixels run far ahead therefore stalls ``cdef_ready`` instead of overwriting
rows that an older slice still reads.

Row pacing
~~~~~~~~~~

A pass starts once its left context is loaded, the previous pass's source
context has been captured, and the previous pass's first event has reached
stage 10. The last rule keeps at most one announced pass ahead of the
self-guided unit and of the output port. A full pass at 2:1 costs its 64
advances and two more cycles: one to decide the start and one to load the
window, which takes the row's first beat in the same cycle.

Output
~~~~~~

The output port delays the unfiltered centre pixel and the Wiener result to
meet the self-guided result, and each lane picks by its unit type. The
unfiltered pixel of column x (row n - 3) comes from the events two and one
before, or from the left context for the first three columns. The packer starts
each row at its first restored column, so in the first slice of a stripe the
pairs straddle events. A row ending on an odd count gives a beat with
``dst_keep`` = 01.

Each launched pair reserves one FIFO entry, and the last pair of an output row
reserves two. The packer returns what a pair did not use, and a beat returns its
entry when it leaves. The FIFO has 40 entries, enough for the 30 stages between
launch and FIFO at one pair a cycle. The credit flag is registered from the
count minus the worst consumption of the current cycle.

Errors and recovery
~~~~~~~~~~~~~~~~~~~

A malformed stream aborts the stripe. The pass engine stops launching, the
output port discards results for ``SGR_LATENCY`` + 14 cycles (33), and the
unfinished slice's pixels are drained to its ``cdef_eos``. Every later header without STRIPE_FIRST is
dropped with one pixel slice and its unit words. A unit word where a header is
expected counts as a dropped slice too. A header with STRIPE_FIRST ends the
drop, including the header that raised ORDER by arriving before the previous
stripe's last slice. A slice already set up that belongs to a new stripe is
kept.

Resets and clock gates
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered once in the top and drives every synchronous reset of
the core. ``cdef_ready``, ``lrp_ready`` and ``dst_valid`` also take the raw
``rst_n``, so they drop on the first edge of the reset, and a further register
holds them low for two cycles after it. Datapath registers have no reset.

Three clock gates (``srlr_clock_gate``, test enable on ``scan_en``) switch the
upscaler lanes, ``srlr_wiener_h`` and the row buffers (idle core), the two
``srlr_wiener_v`` (Wiener path) and ``srlr_sgr_filter`` (self-guided unit).
Every enable comes from a flip-flop and is on during reset and for 15 cycles
after it. The idle-core enable is on while a slice is in work and until 30
cycles after the last advance. The Wiener enable is on while a slice whose unit
table holds a Wiener unit is in work and for 40 cycles after. The self-guided
enable is on through every pass, whatever the unit types, and for 1,023 cycles
after the last one. The self-guided unit returned wrong pixels when its clock
stopped during a slice without self-guided units (the ``yuv_9to8`` run with
stalls) or after 255 idle cycles between frames (the ``frame_edges`` run with
``hresetn``), so this gate saves power only in long idle periods. The ports, the
window loop and the slice control run on the ungated clock.

Throughput
~~~~~~~~~~

The sign-off bench runs (``signoff run --only design,bench``) gave these
figures:

.. list-table::
   :header-rows: 1

   * - run
     - slice cycles
     - tail cycles
     - 4K frame cycles
   * - ``workload`` (2:1)
     - 4,659
     - 823
     - 7.36 M
   * - ``sustained_1to1`` (1:1)
     - 2,496
     - 822
     - 7.88 M

A 2:1 slice is 69 passes of 64 advances and two cycles of row turn (4,554
cycles), plus the slice turn and the output drain.

Limits of the implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A slice and its tail hold at most two tile-column edges together. Further
  edges are not reloaded, which is harmless because the reload equals the
  carried position. No bench case has an edge inside a tail pass.
- The unit table of a slice has eight entries, enough for 138 restored columns
  at the smallest unit size of 32.
- Short passes (a narrow slice or tail) take at least 11 cycles because of the
  first-event rule.


Self-guided filter
------------------

The self-guided filter restores two output columns a clock, bit-exact to the
box filter process and the self guided filter process of the AV1 Bitstream &
Decoding Process Specification for 8- and 10-bit video. It sits beside the
vertical Wiener filter and takes the same column events. The unit's top is
``srlr_sgr_filter``. It holds ``srlr_sgr_box`` (box sums), ten instances of
``srlr_sgr_ab`` (one A/B pipeline each) and the two ``srlr_rf_128x64`` A/B
stores. Restored pixels come out exactly ``SGR_LATENCY`` = 19 cycles after
their event, and the unit takes one event every cycle with no stall.

Rows
~~~~

An event of the pass whose newest row is ``n`` carries window rows ``n-6`` to
``n`` (window row ``t`` is row ``n-6+t``) and restores row ``o = n-3``. Radius 2
needs A/B on the odd rows next to ``o`` and radius 1 on rows ``o-1`` to
``o+1``. We compute three rows of A/B in each pass and take the others from
rows computed in earlier passes:

.. list-table::
   :header-rows: 1

   * - A/B row
     - radius
     - window rows of its box
     - source
   * - ``o+1``
     - 1
     - 3 to 5
     - computed in the pass
   * - ``o``
     - 1
     - 2 to 4
     - computed in the pass, and written to the radius-1 store
   * - ``o-1``
     - 1
     - 1 to 3
     - radius-1 store, written by the previous pass
   * - ``o+1`` (``o`` even)
     - 2
     - 2 to 6
     - computed in the pass, and written to the radius-2 store
   * - ``o-1`` (``o`` even)
     - 2
     - 0 to 4
     - radius-2 store, written two passes earlier
   * - ``o`` (``o`` odd)
     - 2
     - 1 to 5
     - radius-2 store, written by the previous pass

Window rows 0 and 1 are therefore never read. Row ``o+1`` of radius 1 is
computed again in the next pass as row ``o``, because reading two stored rows
would take 108 bits a clock from a 64-bit port. Row parity is the plane row
parity that ``out_row_odd`` gives for every pass, including the passes before
the first output row. Stripes start on even rows, so it alternates from pass
to pass.

Columns
~~~~~~~

Event ``j`` of slice ``k`` brings pixel columns ``A_k+2j`` and ``A_k+2j+1``.
From the last six columns the box sums of columns ``A_k+2j-2`` and
``A_k+2j-1`` are formed, and the restored outputs are columns ``A_k+2j-3``
(lane 0) and ``A_k+2j-2`` (lane 1). Lane 0 therefore uses A/B of the previous
event and the even A/B column of this one, and lane 1 uses the odd A/B column
of the previous event and both of this one. For the first event the previous
event is the pair of columns ``A_k-4`` and ``A_k-3``, which lie in the left
context. For example, with ``A_k = 118`` event 0 brings columns 118 and 119,
computes A/B of 116 and 117, and restores 115 and 116 with A/B of 114 to 117.

The left context of window rows ``n-4`` to ``n`` (upscaled columns ``A_k-6``
to ``A_k-1``) is held in flip-flops with the squares of its pixels, 5 x 6 x
30 bits. At a pass start the rows shift by one and the new row comes from
``ctx_pixels``. A ``pass_dup`` pass inserts the new row twice, and a
``pass_copy`` pass repeats the newest row. From these rows a side path forms
the vertical sums of the six context columns (used as the four columns left of
event 0) and the box sums of columns ``A_k-4`` and ``A_k-3``. In a slice with
``left_edge`` the context is not used. The four columns left of event 0 take
the vertical sums of column 0, and the A/B of columns ``A_k-4`` and ``A_k-3``
only feed outputs ``-3`` and ``-2``, which the output port drops.

A/B arithmetic
~~~~~~~~~~~~~~

Each ``srlr_sgr_ab`` pipeline follows the box filter process for one radius.
The scale ``s`` and ``oneOverN`` are constants that the RTL derives from the
typed-in ``Sgr_Params`` table at elaboration, with
``s = ((1 << 20) + n*n*e/2) / (n*n*e)`` and
``oneOverN = ((1 << 12) + n/2) / n``:

.. list-table::
   :header-rows: 1

   * - set
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``s``, radius 2 (``n`` = 25, ``oneOverN`` = 164)
     - 140
     - 112
     - 93
     - 80
     - 70
     - 58
     - 47
     - 37
     - 30
     - 25
     - --
     - --
     - --
     - --
     - 56
     - 22
   * - ``s``, radius 1 (``n`` = 9, ``oneOverN`` = 455)
     - 3236
     - 2158
     - 1618
     - 1438
     - 1295
     - 1177
     - 1079
     - 996
     - 925
     - 863
     - 2589
     - 1618
     - 1177
     - 925
     - --
     - --

The pipeline has eight register stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - widest value
   * - 1
     - ``a`` rounded by 4 and ``d`` by 2 for 10-bit video, ``s`` from the table
     - ``a`` 21 bits
   * - 2
     - ``a * n`` as shifts and adds, and ``d * d`` as its diagonal plus the
       doubled cross products
     - 26 bits
   * - 3
     - ``p = max(0, a*n - d*d)``, saturated to 24 bits (radius 2) or 19 bits
       (radius 1)
     - 24 bits
   * - 4
     - ``p * s + 2^19`` as a carry-save pair
     - 2 x 32 bits
   * - 5
     - ``z = Round2(p*s, 20)``, held at 255
     - 8 bits
   * - 6
     - ``256 - a2`` from a 256-entry table of 8 bits (``z`` = 0 gives 255,
       255 gives 0)
     - 8 bits
   * - 7
     - ``(256 - a2) * b``
     - 23 bits
   * - 8
     - ``B = Round2(... * oneOverN, 12)`` with ``oneOverN`` as shifts and
       adds, and ``A = 256 - (256 - a2)``
     - ``A`` 9 bits, ``B`` 18 bits

The widths follow from the largest box sums. At 10 bits a radius-2 box gives
``a`` up to 1,635,202 after rounding, ``d`` up to 6,394 and ``b`` up to
25,575, so ``a * n`` and ``d * d`` stay below 40,880,051 (26 bits). Radius 1
gives 588,673, 2,302, 9,207 and 5,299,204 (23 bits). The saturation of ``p``
is exact, because the smallest ``s`` of each radius (22 and 863) already takes
``(2^24 - 1) * 22`` and ``(2^19 - 1) * 863`` past ``255 << 20``, so any larger
``p`` gives ``z`` = 255 as well. ``B`` is at most 261,119, and the weighted
sums in the filter have weights that add up to 32, so ``A`` sums need 14 bits,
``B`` sums 23 bits and ``F`` at most 15 bits (32,688).

Unit edges
~~~~~~~~~~

An output column must use A/B computed with its own unit's set, also for its
neighbour columns. The main A/B of an event are computed with the set of its
lane 1 output column, which is also the neighbour right of lane 0. Where two
neighbouring output columns have different keys (the self-guided flag and the
set, so two columns that are not self-guided never differ) a boundary job
recomputes the A/B that the columns next to the edge need:

.. list-table::
   :header-rows: 1

   * - edge
     - value x
     - value y
   * - before lane 0 (previous event's lane 1 and this lane 0)
     - previous even A/B column with lane 0's set
     - previous odd A/B column with lane 0's set
   * - between the lanes
     - this even A/B column with lane 0's set
     - previous odd A/B column with lane 1's set

Lane 0 takes x and y for its left and centre columns after an edge before it,
and x for its right column at an edge between the lanes. Lane 1 takes y for
its left column at either edge. For example, with set 0 on columns 0 to 63 and
set 9 from column 64, the output column 63 gets A/B of column 64 under set 0
and column 64 gets A/B of column 63 under set 9 (``s`` = 140 against 25 for
radius 2). Next to a Wiener or none unit the self-guided column gets the
values under its own set in the same way.

The boundary unit has four A/B pipelines, one for each value on radius 1 row
``o+1`` and radius 2 row ``o+1``. Rows ``o`` and ``o-1`` of radius 1 and the
stored radius-2 row take their boundary values from flip-flops, one entry of
x and y for each edge of the pass in order. Unit edges are 32 columns apart or
more, so a pass has four edges at most. The A/B of columns ``A_k-4`` and
``A_k-3`` are a context job on the same unit, with the set of event 0's lane
0, and are kept in flip-flops for the later passes in the same way. An edge
job takes the slot of its event. A context job takes a free slot from two
cycles before the slot of its pass's first event to that slot itself.

The four pipelines cannot be shared down to fewer without a tighter event
rule, because of the context jobs. Take a slice of two columns that straddle a
unit edge, with passes of one event each, two cycles apart. Every pass then
needs a context job and an edge job, four values each on even rows, so the
unit must finish two jobs every two cycles for the whole slice. Two
pipelines (one per radius) would need four cycles for them, and no buffer
depth can make up a rate that is too low. The edges alone would fit on one
pipeline.

Pipeline
~~~~~~~~

Cycles are counted from the one in which ``ev_valid`` is high.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - squares of window rows 2 to 6
   * - 2
     - vertical sums for the three row groups
   * - 3
     - box sums (the slot of the boundary unit)
   * - 4 to 11
     - A/B pipelines
   * - 10
     - read of the stored rows issued (word ``j``)
   * - 11
     - neighbourhoods of the rows computed in the pass selected and reduced to
       the sum of the two sides and the centre, write of radius-1 row ``o`` and
       radius-2 row ``o+1`` (word ``j``)
   * - 12
     - weighted sums of the computed rows, and the neighbourhoods of the stored
       rows from the read data
   * - 13
     - whole weighted sums
   * - 14
     - ``a * u`` in two halves
   * - 15
     - ``F = Round2(a*u + b, 9)``, or by 8 on the odd rows of radius 2
   * - 16
     - projection differences ``F0 - F1`` and ``(u << 4) - F1``, where a
       radius that the set skips uses ``u << 4`` for its ``F``
   * - 17
     - ``128 * F1 + w0 * (F0 - F1) + w1 * ((u << 4) - F1) + 2^10`` as a
       carry-save pair
   * - 18
     - ``Round2(..., 11)`` and clip to 8 or 10 bits
   * - 19
     - ``out_valid`` and ``out_pixels``

The projection uses ``128 - w0 - w1`` for the weight of ``F1``, so the sum is
the same integer as ``w0 * F0 + w1 * (u << 4) + w2 * F1`` but needs two 8-bit
products instead of three wider ones. The weighting takes three stages so that
the bank and neighbourhood multiplexers never share a cycle with the weighted
sum.

The store address is ``{bank, j}``. The radius-1 store writes bank ``b`` and
reads bank ``!b``, with ``b`` flipping every pass. The radius-2 store writes
on even rows only, into the bank that it did not read from, and both the even
and the following odd pass read the bank last written. A read in cycle 10
follows the write of the same word by the previous pass in cycle 11 of that
pass, because the first events of two passes are at least two cycles apart.

Rules for the event stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass start waits in an eight-entry queue until the first event of the pass
before it has arrived, and only then rotates the left context and starts the
context path, because the context sums are kept for two passes only. The core
must keep these rules. Each one has an assertion in the RTL.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - the first events of two passes are two cycles or more apart, so a pass
       of one event is followed by an idle cycle
     - the boundary unit then has a free slot for each context job, and a
       store read follows the previous pass's write of the same word
   * - a pass's first event comes two cycles or more after its start, counted
       from the later of ``pass_start`` and the first event of the pass before
     - the context box sums must be ready two slots ahead of the first event
   * - at most eight pass starts wait for the first event of the pass before
     - the queue of pass starts has eight entries
   * - the context job of a pass has left the slot stage by its first event
     - the filter takes its result as the A/B of event -1
   * - at most four unit edges in a pass
     - the flip-flops hold four edges

``rst_n`` clears the valid bits, the queue of pass starts and the pass and
boundary-unit bookkeeping, and leaves the data flip-flops and the stores.
After a reset the stream must start again with pass 0 of a slice. Events
inside a pass may have idle cycles between them, and so may passes. In the
first slice of a stripe the three dropped output columns ``-3`` to ``-1`` must
carry the unit parameters of column 0, because unrelated parameters on them
would put boundary jobs on consecutive events.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronous reset
   * - ``bits10``
     - in
     - 1
     - 10-bit video
   * - ``pass_start``
     - in
     - 1
     - one-cycle pulse that opens a pass, with the pass fields below
   * - ``pass_dup``, ``pass_copy``
     - in
     - 1
     - the new row takes two window rows, or repeats the newest row
   * - ``pass_output``
     - in
     - 1
     - the pass restores a row (``out_valid`` is high for its events)
   * - ``out_row_odd``
     - in
     - 1
     - plane row parity of ``o``, on every pass
   * - ``left_edge``
     - in
     - 1
     - first slice of a stripe
   * - ``ctx_pixels``
     - in
     - 60
     - left context of the newest row, column ``A_k-6`` in bits 9:0
   * - ``ev_valid``, ``ev_index``, ``ev_last``
     - in
     - 1, 6, 1
     - column event ``j``
   * - ``ev_pixels``
     - in
     - 140
     - window row ``t``, lane ``l`` at bits ``(2t+l)*10`` up
   * - ``ev_lane_valid``
     - in
     - 2
     - lane 1 is empty in the last event of an odd column count
   * - ``ev_is_sgr``, ``ev_set``, ``ev_xqd``
     - in
     - 2, 8, 32
     - unit of each lane's output column
   * - ``out_valid``, ``out_pixels``
     - out
     - 1, 20
     - restored columns ``A_k+2j-3`` (bits 9:0) and ``A_k+2j-2``

Size
~~~~

The unit has 26 squarers (10 on the window rows, 6 on the new context row,
one in each A/B pipeline), 10 general products ``p * s`` and 10
``(256 - a2) * b`` in the A/B pipelines, and 12 in the filter (``a * u`` in
two halves for each radius and lane, and two projection products for each
lane). ``a * n``, ``b * oneOverN`` and the weights of the weighted sums are
shifts and adds.

We measured the unit without the two memories with Yosys 0.69
(``synth -flatten``, ``dfflibmap`` onto ``DFFHQNx1``, then ``abc -D 943`` onto
the LVT cells at the slow corner). The parts were also run alone, each A/B
pipeline with a two-bit tag, and the rest of the unit is the difference.
These are estimates from those runs only.

.. list-table::
   :header-rows: 1

   * - part
     - cells before
     - cells now
     - flip-flops now
     - area now (um2)
   * - ``srlr_sgr_filter`` with everything below
     - 87,911
     - 82,791
     - 10,866
     - 10,836
   * - ``srlr_sgr_box``
     - 24,709
     - 21,975
     - 2,928
     - 2,892
   * - one ``srlr_sgr_ab``, radius 1 / radius 2
     - 3,939 / 3,652
     - 3,441 / 3,382
     - 360 / 370
     - 438 / 434
   * - the ten A/B pipelines (six radius 1, four radius 2)
     - 38,242
     - 34,174
     - --
     - --
   * - the rest of ``srlr_sgr_filter``
     - 24,960
     - 26,642
     - --
     - --

The savings come from sharing the vertical sums of rows 3 and 4 and the
horizontal sums that the two lanes have in common, from squares built from
the diagonal and the doubled cross products, from shift-and-add constant
products, from narrower ``p``, ``b`` and ``F`` values, and from two
projection products instead of three. The rest of the filter grew by its
extra weighting stage and the carry-save projection. The unit is still larger
than the 50,000 cells planned for the whole block.

Timing
~~~~~~

Each register-to-register stage was timed alone with OpenSTA on the netlist
above, with a 943 ps clock, 30 ps setup uncertainty, derates of 1.05 late and
0.95 early, and no wires. The table gives the worst setup slack of the
registers that end each stage, before and after the changes.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - before (ps)
     - now (ps)
   * - context squares at a pass start
     - ``ctx_sq``
     - -276
     - -157
   * - vertical sums
     - ``vsq2``, ``hist_sq``
     - -176
     - -156
   * - box sums
     - ``box_a``
     - -279
     - -159
   * - context vertical and box sums
     - ``ctx_vsq``, ``ctx_a``
     - -229
     - -169
   * - A/B 2, ``d * d``
     - ``d_squared``
     - -246
     - -65
   * - A/B 3, ``p``
     - ``p_value``
     - -97
     - -59
   * - A/B 4, ``p * s``
     - ``ps_low``, ``ps_high`` before, ``z_sum``, ``z_carry`` now
     - -378
     - 168
   * - A/B 5, ``z``
     - ``z_clamped``
     - 27
     - -33
   * - A/B 7, ``(256 - a2) * b``
     - ``wb_low``, ``wb_high`` before, ``weighted_b`` now
     - -331
     - -137
   * - A/B 8, ``B``
     - ``out_b``
     - 25
     - 4
   * - first weighting stage
     - ``r1_part_b`` before, ``comp_pair`` now
     - -397
     - -126
   * - second weighting stage
     - ``sum_b_r1`` before, ``r1_part_b`` and ``stored_r2`` now
     - -328
     - -17
   * - third weighting stage
     - ``sum_b_r2``
     - --
     - -123
   * - ``a * u``
     - ``r1_high``
     - -38
     - 13
   * - projection products
     - ``proj2`` before, ``proj_sum`` now
     - -431
     - 190
   * - round and clip
     - ``out_pixels``
     - -131
     - -36

The worst stage went from -431 ps to -169 ps, and 20 of 128 register groups
are still below zero (33 before). Most arithmetic stages stay well short of the
250 ps that placement, wires and clock skew need. Two effects of this way of
measuring dominate what is left. ABC maps a plain carry-propagate add as a
ripple chain whatever the delay target, so a lone registered 26-bit adder has
only 122 ps of slack, and its arrival stays at 775 ps with ``-D 400``. A
Kogge-Stone adder written out gets 199 ps, which is why the weighting stages
and the final rounding use one. ABC also buffers a net of large fanout as a
chain of ``BUFx2`` cells with ten loads each. The ``comp_pair`` path is 746 ps
of such a chain on ``fa_info.tag``, which selects the context bank for 108
multiplexer bits, and the logic behind it has about 620 ps of slack. The same
measurement with the flow's ``abc_speed`` script gave a worse baseline
(-382 ps), so we kept the stock script for both columns. Results move by about
40 ps between runs of the same RTL, because ABC maps the whole unit at once.

Verification
~~~~~~~~~~~~

The unit bench (``tests/unit/sgr/run.sh``) plays the event stream of the core
into ``srlr_sgr_filter`` and checks every restored pixel of a self-guided
unit, and the exact output latency, against ``restore_plane`` of the reference
model. ``gen_vectors.py`` draws planes with flat, ramped and noisy patches,
meant to spread ``z`` from 0 to saturation (the spread was not measured),
32-column units with set 0 next to set 9, set 10 next to set 14 and a Wiener
unit, random units elsewhere, two stripes of a 200 x 60 plane and random slice
cuts with a tail up to column ``DST_WIDTH + 2``. The cases vary the bit depth
and the timing (back to back with starts two cycles ahead, idle cycles, or
starts up to 24 cycles ahead with up to seven starts queued). They include
slices of one, two and four columns, short last stripes, every one of the
sixteen sets, and cuts at 32m + 0 to 5 and 32m + 31, which put unit edges on
the first and last events of the slices. Two cases reset the unit in the
middle of a pass (one of them with pass starts queued) and then play the whole
case. Every case runs under Verilator with assertions on, and two of them also
under Icarus, where an unknown output pixel or ``out_valid`` counts as a
mismatch. A case that tells the RTL a wrong set in one unit must fail.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - pixels checked
     - result
   * - ``tests/unit/sgr/run.sh``, Verilator
     - 38
     - 4,864 to 12,000 a case
     - all pass
   * - ``tests/unit/sgr/run.sh``, Icarus
     - 2
     - 5,040 and 5,728
     - both pass
   * - ``tests/unit/sgr/run.sh``, wrong set in one unit
     - 1
     - 8,032
     - fails with mismatches, as it must
   * - top-level bench, ``+test=small`` and ``+test=sgr_edges``
     - 2
     - --
     - both pass
   * - top-level bench, ``+test=workload``
     - 1
     - --
     - passes, ``FIGURE slice_cycles`` 4,659 (4,656 before)
   * - top-level bench, the other nine runs of ``design.json``
     - 9
     - --
     - all pass

The bench takes ``SGR_LATENCY`` from the package and hands it to
``gen_vectors.py``, so a change of latency needs no change to the cases. The
two Icarus cases now take about two minutes each, because Icarus evaluates the
carry-save and adder functions bit by bit.

How sensitive a single case is depends on its planes. Where both sets give
``z`` of 0 or both saturate, a wrong set gives the same A/B, so a fault at a
unit edge can pass one case and fail another. With the boundary jobs between
the lanes switched off, for example, one case still passed and two others
failed with 23 and 280 mismatches.

The unit bench does not run gate-level simulation, coverage or mutants. Those
are left to the top-level bench.


Upscaler lane
-------------

Each of the ``LANES`` upscaler lanes (``srlr_upscale_lane``) computes one
output column of the AV1 upscaling process ("AV1 Bitstream & Decoding Process
Specification", section "Upscaling process"). It gets the registered source
window (10 pixels), the offset of tap 0 in the window (0 to 2), the column's
6-bit phase and the bit depth, and returns the clipped pixel four cycles later
(``UPSCALE_LATENCY``). There is no stall input. Valid bits have a synchronous
reset and the data registers have none.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered
   * - 1
     - tap select by offset, ``Upscale_Filter`` lookup in ``srlr_upscale_coef``
     - 8 taps, 8 x 9-bit coefficients
   * - 2
     - 9 partial-product rows a product, reduced to a sum and a carry
     - 16 rows of 19 bits
   * - 3
     - 16 rows and one constant row reduced to two
     - 2 rows of 19 bits
   * - 4
     - one carry-propagate add, shift by 7, clip to 255 or 1023
     - pixel

The coefficient is the multiplier, so a product has eight plain rows and one
sign row. The sign row is added inverted with its low eight bits cleared, and
the constant row carries the 8 x 256 that this leaves out together with the
rounding term 64. Every sum of 10-bit pixels lies between -45,012 and 175,956,
so 19-bit two's complement rows are exact. The last stage uses a Kogge-Stone
adder written out in the RTL, because synthesis otherwise maps the add as a
ripple carry. Each stage holds either a partial-product tree of one 10 x 9
product, a carry-save tree of at most six levels, or the final 19-bit add and
clip, never a tree and an add together.

The ``Upscale_Filter`` table is typed in from the specification's text as a
64-entry case statement in ``srlr_upscale_coef``, and its output is registered.

Vertical Wiener filter
----------------------

``srlr_wiener_v`` filters one column of the seven-row window in the vertical
pass of the Wiener filter process (section "Wiener filter process"). Its inputs
are the stored horizontal results of rows n - 6 (oldest) to n as 15-bit
offset-binary values ``hsum = v + offset`` (``offset`` is 2048 for 8-bit video
and 8192 for 10-bit), the three vertical taps ``c0``, ``c1``, ``c2`` and the bit
depth. The latency is four cycles (``WIENER_V_LATENCY``).

Because the seven taps add up to 128, the centre tap is never formed. We fold
each symmetric pair and take twice the centre row off it::

    d_i = hsum_i + hsum_(6-i) - 2 * hsum_3         (i = 0, 1, 2)
    s   = c0*d0 + c1*d1 + c2*d2 + 128 * (hsum_3 - offset)
    out = Clip1(Round2(s, 11))

This equals the specification's sum over the seven taps for any 7-bit taps,
legal or not, and the offset drops out of the three products. Each product is
a 7-bit signed tap times an 18-bit signed ``d``, and ``|s|`` stays below
15.73 M, so the rows are 26 bits wide.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - the three differences ``d`` and ``hsum_3 - offset``
   * - 2
     - each product's seven rows reduced to a sum and a carry (four levels)
   * - 3
     - six rows, the centre term and the constant row reduced to two (four levels)
   * - 4
     - one 26-bit add, shift by 11, clip to 255 or 1023

The constant row holds 3 x 64 for the inverted sign rows and the rounding
term 1024.

Memory wrappers
---------------

``srlr_rf_64x64``, ``srlr_rf_128x64`` and ``srlr_ram_256x64`` each hold one kit
macro, instance ``u_macro``, with the macro's clock pins on ``clk`` and its
write mask tied to all ones. The caller drives every macro input from its own
flip-flops, and the wrapper passes them straight to the macro. The macro's read
data is registered in the wrapper in the cycle after a read, so read data
appears two cycles after the read request and holds until the next read. A read
of the word being written in the same cycle returns the old word. The
single-port RAM reads nothing in a write cycle.

The simulation models of the three macros (``tb/models/``) have the pins of the
kit's LEF views, a one-cycle registered read, and an unknown output after any
cycle without a read, so a caller that relies on the macro holding its output
fails in simulation.

Synchronizer and clock gate
---------------------------

``srlr_sync`` is two flip-flops with nothing between them and a synchronous
reset to ``RESET_VALUE``. ``srlr_clock_gate`` is the kit's ``ICGx2_ASAP7_75t_R``
with ``test_enable`` on the cell's test pin.

Register file
-------------

``srlr_ahb_regs`` registers the address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. A transfer has an effect only when ``hsize`` is 2 and
``haddr[1:0]`` is 0; any other transfer completes, does nothing and reads zero.
Writes take effect at the end of the data phase. Read data is selected from
the registered address, so a read right behind a write to the same register
returns the new value. ``hreadyout`` is tied high and ``hresp`` low.

An ``IRQ_STATUS`` flag is set by its event and cleared by writing 1 to it. When
an event and a clearing write meet in the same cycle, the flag stays set.
``irq`` is registered and follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one cycle
later.

A write of 1 to ``COMMIT`` is passed to ``srlr_cfg_cdc`` in its data phase.
The crossing decides, in the same cycle, whether it is accepted or rejected,
and a rejection sets ``IRQ_STATUS.REJECTED``.

Configuration and status crossings
----------------------------------

``srlr_cfg_cdc`` carries the configuration from ``hclk`` into ``clk`` and the
status back. Both directions use a level request and a level acknowledge, each
through an ``srlr_sync``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``cfg_req``
     - ``hclk``
     - ``clk``
     - the shadow set holds a committed configuration
   * - ``cfg_ack``
     - ``clk``
     - ``hclk``
     - the core has copied it
   * - ``shadow``
     - ``hclk``
     - ``clk``
     - held data, loaded only by an accepted COMMIT
   * - ``status_req``
     - ``clk``
     - ``hclk``
     - the status word holds a new transfer
   * - ``status_ack``
     - ``hclk``
     - ``clk``
     - the register file has captured it
   * - ``status_word``
     - ``clk``
     - ``hclk``
     - held data: busy, slice count, three error flags, core reset flag

Configuration. ``PENDING`` is ``cfg_req`` or the synchronized acknowledge. A
COMMIT with ``PENDING`` low copies the staging registers into the shadow set
and raises ``cfg_req``; with ``PENDING`` high it is rejected. On the ``clk``
side the core's ``take`` copies the shadow set into ``cfg`` while the
synchronized request is high and the acknowledge is still low, and the
acknowledge rises in the next cycle. ``cfg`` therefore changes only in the
cycle after a ``take``. ``cfg_req`` falls when the acknowledge is seen, and
``PENDING`` clears when the acknowledge is seen low again.

Timing. The synchronized request is high at most three ``clk`` cycles (2.8 ns)
after the COMMIT's data phase ends, well inside the 10 ns of the interface. The
handshake closes in at most 0.94 ns (acknowledge) + 7.5 ns (seen in ``hclk``,
request falls) + 2.8 ns (seen in ``clk``) + 0.94 ns (acknowledge falls) + 5 ns
(seen in ``hclk``), 17.2 ns after the ``take``, so ``PENDING`` clears within the
interface's 25 ns.

Status. The status transfer runs freely: the ``clk`` side loads the status
word and raises ``status_req`` whenever the previous transfer has closed, about
every 15 ns. Error pulses from the core collect in flags that move into the
status word at the start of a transfer and stay there until it is
acknowledged, so no error is lost while ``hresetn`` stays high. The register
file drops the first word that it sees after ``hresetn``, because a request
that was high before the reset can carry a word that the core never loaded
(after power-up the word has no defined value). Gate-level simulation from a
random start showed exactly that: ``IRQ_STATUS`` read 0x3 right after reset.
An error in the dropped word is lost, which costs nothing because
``hresetn`` clears ``IRQ_STATUS`` too. The register file captures each later
word when it sees the request, sets the ``IRQ_STATUS`` bits of
its error flags, and shows busy, slice count and the core reset flag in
``STATUS`` and ``SLICE_COUNT``. ``STATUS.CORE_RESET`` comes from a flag that
``rst_n`` sets and the next transfer clears, so it reads 1 for one transfer
period, about 15 ns, after each core reset.

Resets. ``hresetn`` resets the ``hclk`` side: the request, the status
registers and the status acknowledge. The shadow set has no reset. The
acknowledge synchronizer of the configuration resets to 1, so after
``hresetn`` ``PENDING`` reads 1 and no COMMIT is accepted until the
acknowledge has been seen low. A core that still sees the old request can copy
the shadow set for up to three ``clk`` cycles after the request falls, and
that copy is the complete new set. A late acknowledge from such a copy rises
within 3.8 ns of the reset's first edge, before the synchronizer leaves its
reset value, so it can never close a new request. This needs ``hresetn`` low
for at least two ``hclk`` cycles, as the interface requires.

``rst_n`` resets only the status contents: it clears the error flags and sets
the core reset flag. Neither handshake is reset by ``rst_n``. A core reset in
the middle of a status transfer would otherwise drop the request while the
register file can still acknowledge it up to about 7.5 ns later, and a fresh
request could take that late acknowledge as its own. The ``clk`` side of both
handshakes is defined by ``hresetn`` through the request and the acknowledge
within three ``clk`` cycles.

For the crossing check, the four synchronizers take ``cfg_req``, ``cfg_ack``,
``status_req`` and ``status_ack``. ``shadow`` into ``cfg`` is qualified by the
synchronized ``cfg_req``, and ``status_word`` into the status registers and
error pulses by the synchronized ``status_req``.

Unit tests
----------

``tests/unit/run.sh`` builds and runs the unit tests with Verilator and exits
non-zero on any failure. The expected pixels come from the reference model
(``model/av1_lr.py``): ``tests/unit/gen_vectors.py`` writes the vectors, the lane's
through the model's upscaling and the vertical Wiener filter's through the
model's Wiener filter process, fed with source samples that make its
horizontal pass produce the wanted rows.

.. list-table::
   :header-rows: 1

   * - test
     - covers
   * - ``check_coef_table.py``
     - the 64 x 8 table in ``srlr_upscale_coef`` against the model's
   * - ``upscale_lane_tb``
     - 4,000 random vectors and every phase with flat maximum, overshoot,
       undershoot and zero pixels, each at 8 and 10 bits, random offsets, idle
       cycles, a reset in mid-stream, the latency of every output
   * - ``wiener_v_tb``
     - 4,000 random vectors with legal and full-range taps, extreme taps with
       maximum, zero and clipping rows at 8 and 10 bits, latency and reset
   * - ``memories_tb``
     - the three wrappers on the models: latency 2, hold between reads, old
       word on a same-cycle write, no read in a RAM write cycle
   * - ``sync_gate_tb``
     - synchronizer delay and reset value, clock gate enable, test enable and
       glitch-free enable changes
   * - ``cfg_cdc_tb``
     - register reset values, read back, unsupported transfers, COMMIT and
       take, the 10 ns and 25 ns figures, COMMIT while pending, each reset
       alone during the handshake with an access in the first cycle after it,
       status and error transfer, random traffic; eight clock phases


Physical design
---------------

Croaker-SRLR is hardened flat on ASAP7 as one L-shaped block. The northeast
quarter of its bounding box is left to the CDEF engine, so the block meets
CDEF along the notch's inner vertical edge, where the pixels come in. This
section explains how the outline, the memories, the ports, the power grid,
the clocks and the timing constraints were chosen, and where each number comes
from. Every figure here names the run that made it (see ``runs/``).

Outline
~~~~~~~

The outline is a bounding box of width W and height H with W = 1.5 H. The
notch is the box's northeast quarter, W/2 by H/2, so the L covers three
quarters of the box. We size the L so that the synthesized cells and the ten
memories fill 54% of it:

.. math::

   A_L = \frac{A_{cells} + A_{memories}}{0.54}, \qquad
   H = \sqrt{\frac{A_L}{0.75 \times 1.5}}, \qquad W = 1.5\,H

H is then rounded up to a multiple of four rows (1.08 um), so that the notch
edge at H/2 falls on a row boundary, and W to a multiple of two sites
(0.108 um), so that W/2 falls on a site boundary. ``flow/floorplan.tcl``
does this from the netlist it reads and writes the result to
``build/srlr/floorplan/outline.txt``.

With the synthesis of run R3, the first one that ``make synth`` ran on RTL
that elaborates as written:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells
     - 165,212 cells, 20,781.8 um2
   * - memories
     - 7 x fakeregfile_64x64, 2 x fakeregfile_128x64, 1 x fakeram_256x64,
       2,902.6 um2
   * - L area at 54%
     - 43,860.0 um2
   * - H, W before rounding
     - 197.45 um, 296.18 um
   * - outline
     - 296.460 x 197.640 um, notch from (148.230, 98.820) to the corner
   * - L area
     - 43,944.3 um2
   * - utilization of the synthesized netlist
     - 53.90%

This is about 2.2 times the L that the architecture plan estimated for
50,000 cells (about 200 x 134 um), because the RTL synthesizes to 165,212
cells. The outline is fixed at RTL freeze, so it follows the synthesis until
then. After the self-guided unit was re-pipelined, run R6 synthesized 154,632
cells (19,564.4 um2) and the same rule gave a box of 289.980 x 193.320 um
with an L of 42,044.2 um2, which is the outline of the placed database.

The RTL is frozen at commit 0fe33f3, and with it the outline. Its last two
changes came from runs: a status word that the core never loaded reached
``IRQ_STATUS`` in gate-level simulation from a random start (commit 79f57cb),
and the path from ``dst_ready`` through the output credit adders could not
close after the clock tree (commit 0fe33f3). Closure starts from run R8 on
that RTL:

.. list-table::
   :header-rows: 1

   * - quantity
     - value at RTL freeze
   * - bounding box
     - 289.980 x 193.320 um
   * - notch
     - from (144.990, 96.660) to the northeast corner
   * - L-shaped area
     - 42,044.2 um2
   * - synthesized cells
     - 154,686 (19,571.3 um2)
   * - utilization over the L at placement
     - 58.6% (the project's utilization check on the placed database)

After the freeze an RTL change needs a reason from a report, a review or a
failing test.

The scan swap, ties and taps come on top of the 54%. Each of the 21,263 flops
grows by 0.073 um2 when it becomes an SDFHx1, which adds 1,550 um2 (3.5
points). The 4,509 taps and endcaps and the 758 tie cells add 0.4 points.
Global placement therefore starts at 57.8% of the L.

Rows and the notch
^^^^^^^^^^^^^^^^^^

The core sits 1.08 um (four rows) inside the die on every side, which leaves
room for the port stubs (0.24 um on M4 or M5) and the endcaps. Rows are made
over the whole core and then cut short in the upper half, one margin before
the notch's inner vertical edge, by ``flow/notch.py``. The same script puts a
hard placement blockage over the notch and its margin, and a routing
obstruction on every metal over the notch itself, so that neither signal wires
nor supply straps can enter it.

Memories
^^^^^^^^

Every memory has all of its pins on one long edge, on M4: the west edge in R0
and the east edge when mirrored (MY). Memories are therefore only placed in R0
or MY, and each pin edge faces either a channel shared with another memory's
pin edge or open logic. ``flow/macros.py`` finds the memories by their master
name and places them by the data flow:

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - place (lower left, um)
     - orientation
   * - row buffers
     - ``u_rowbuf.g_buffer[0..6].u_rf.u_macro``
     - band from x = 98.010 to 198.710, y = 66.528 to 94.528
     - R0, MY, R0, MY, R0, MY, R0
   * - context store
     - ``u_ctx_store.u_ram.u_macro``
     - (102.438, 154.512), flush with the north core edge
     - MY, pins east
   * - A/B stores
     - ``u_sgr_filter.u_store_r1.u_macro``, ``u_store_r2.u_macro``
     - (264.600, 1.104) and (287.010, 1.104), flush with the south and east
       core edges
     - MY and R0, facing each other

The seven row buffers form a band centred under the notch's inner corner,
with its top 4.32 um (16 rows) below the notch line, so that the upscaler's
write bus from the northwest and the vertical filters below both reach every
buffer. The band is built from back-to-back pairs. The first macro (R0) faces
open logic to the west, and each pair's pins face the next pair's across a
14 um channel. The band is 7 x 8.36 + 3 x 14 = 100.5 um wide.

The channel width comes from the pins it serves. A fakeregfile_64x64 has 208
signal pins on its 28 um pin edge, so a shared channel takes 416. Of its
14 um, 2 um on each side are halo, which leaves 10 um of rows (280 um2). The
cells that must sit there are each macro's 64 read-data capture flops and its
64 write-mask tie cells, about 55 um2 for two macros, so the channel is
filled to about 20% by them and the rest is left to the read-data fan-out.
The 14 um also give 291 M5 tracks, of which the supply straps take about 12%.

The context store sits at the north edge, 28 um west of the notch's inner
edge, with its pins facing east. The 28 um strip between it and the edge is
for the input port, the source window and the two upscaler lanes behind the
``cdef_`` pins. The two A/B stores sit in the southeast corner, where the
self-guided datapath is placed, facing each other across 14 um.

Each memory has a 2 um halo: ``tapcell`` cuts the rows 2 um around it, and
places endcaps and taps on the cut ends, so that no short row is left without
a tap.

Pins
~~~~

``flow/pins.py`` places the ports by group on M4 (vertical edges) and M5
(horizontal edges), centred on tracks, as 0.024 x 0.24 um stubs.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - span (run R3)
   * - ``cdef_*``
     - 24
     - notch's inner vertical edge (x = W/2), south to north
     - M4
     - y = 137.2 to 159.3 um, 0.96 um pitch
   * - ``dst_*``
     - 26
     - south, west to east
     - M5
     - x = 65.1 to 89.1 um, 0.96 um pitch
   * - ``clk``, ``rst_n``
     - 2
     - south, next to the southwest corner
     - M5
     - x = 2.5 and 3.5 um
   * - ``lrp_*``, scan, AHB, ``irq``
     - 198
     - west, south to north in that order
     - M4
     - y = 42.1 to 155.5 um, 0.576 um pitch

The west edge holds 198 ports at 12 M4 tracks each, so 113.5 um of its
195.6 um are used and the rest is left free at both ends. The clock root is
planned at the southwest corner, between the west and south groups.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds one grid for the core and one for the memories:

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical mesh
     - 0.12
     - 5.4
   * - M6
     - horizontal mesh
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal straps at the SoC's grid
     - 1.6
     - 21.6
   * - M9
     - vertical straps, VDD and VSS block pins
     - 1.6
     - 21.6
   * - M5 over memories
     - join the memories' M4 supply pins
     - 0.12
     - 2.16

The cut pitch of the vias between M6 and M7 (0.078 um) and between M8 and M9
(0.114 um) is set explicitly, because the default via arrays break the cut
spacing rules. The routing obstructions over the notch keep every strap out of
it.

The drop in the grid can be estimated level by level. A current density J
drawn evenly under a strap of resistance r per um, which is fed at both ends
a distance L apart and collects a band of width b, drops r J b L^2 / 8 at its
middle. For 100 mW at 0.7 V over the L (J = 3.2 uA/um2), with the layer
resistances of the platform's RC file scaled to each strap's width:

.. list-table::
   :header-rows: 1

   * - level
     - r (ohm/um)
     - band b (um)
     - fed every L (um)
     - drop (mV)
   * - M2 rail
     - 46.2
     - 0.27
     - 5.4
     - 0.15
   * - M5
     - 3.9
     - 5.4
     - 5.4
     - 0.24
   * - M6
     - 1.3
     - 5.4
     - 10.8
     - 0.33
   * - M7
     - 0.74
     - 10.8
     - 21.6
     - 1.5
   * - M8
     - 0.21
     - 21.6
     - 21.6
     - 0.85

That is about 3 mV, or 0.44% of the supply, for every 100 mW of block power,
with the block fed along its M9 pins. Vias and the memories' local current
(1.5 mW for each register file, 2.5 mW for the RAM) are not in this estimate.
The drop limit of 3% per rail is shared with the SoC's grid above the block,
so we keep the block's own share small. The power itself is not known until
sign-off's power check has run on the routed block.

Clocks
~~~~~~

``clk`` enters at the southwest corner. Its tree runs on M5 to M7, and the
flow estimates clock wires with M5's resistance (19 ohm/um), not the
platform's default of 51. Three ICGs (``u_core_gate``, ``u_wiener_gate``,
``u_sgr_gate``) switch the core, the Wiener pipeline and the self-guided
pipeline, each with its test enable on ``scan_en``. Port registers are never
behind a gate, and the tree must bring them within 5% of the period or 30 ps
of the mean clock arrival, which is where the port budgets count from. The
memories' clock pins are hung on the register tree rather than on a macro tree
of their own. ``hclk`` drives the register file and the crossing's fabric side
at the west edge through a small tree of its own. The clock tree is the next
stage of the flow and is not built yet.

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF, the
units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk`` period, uncertainty setup/hold
     - 943 ps, 30/8 ps
     - 5000 ps, 75/8 ps
   * - ``hclk`` period, uncertainty setup/hold
     - 2500 ps, 75/8 ps
     - 5000 ps, 75/8 ps
   * - ``scan_en``, ``scan_mode``
     - 0, 0
     - 1, 1
   * - input and output delays (max, on the mean clock arrival; min 0)
     - ``cdef_*`` 380, ``lrp_*`` 500, ``dst_*`` 450, ``rst_n`` and core
       scan ports 380 (clk); AHB and ``irq`` 1100, ``scan_*[16]`` 380 (hclk)
     - 1000 on every port
   * - driver, load
     - BUFx4_ASAP7_75t_R; 4 fF, 8 fF on AHB outputs and ``irq``
     - BUFx4_ASAP7_75t_R; 8 fF
   * - derates
     - 5% early and late on cells and nets, 10% on the memories
     - the same
   * - crossings
     - ``set_max_delay -ignore_clock_latency 943`` each way, no hold check
     - the same

Port budgets count from the mean clock arrival (``at_mean_arrival``), so the
same SDC serves before and after the clock tree. Inside the block, a ``cdef_``
input has 943 - 380 - 30 = 533 ps less the register's setup, and a ``dst_``
output 943 - 450 - 30 = 463 ps from the clock edge, which is why every port is
registered right behind its buffer. The AHB ports have 2500 - 1100 - 75 =
1325 ps. The memories have a typical view only, so they get 10% of derate.

The only exceptions are the bounds on the crossings between ``clk`` and
``hclk``. Every path between the two clocks belongs to the configuration and
status handshake, whose data is held stable while the synchronized request or
acknowledge is in flight, so one core period (943 ps, the specification's
``max_delay_ns``) bounds the skew between the data bits. There is no
exception on the window-advance loop, and there are no false paths or clock
groups.

Scan
~~~~

Every flop is replaced by its scan twin after the floorplan
(``flow/scan_swap.py``): DFFHQNxN becomes SDFHxN on the same nets, under the
same instance name, with SE on ``scan_en``. The chains are stitched after a
rough initial placement by ``flow/scan_stitch.py``: chains 0 to 15 take the
``clk`` flops (about 1,280 each) and chain 16 the 774 ``hclk`` flops. Each chain
collects one horizontal band of its domain's flops, runs east along the
band's lower half and back west along its upper half, so that both its ports
are on the west edge. Chains never mix clock domains. A synchronizer's first
stage is always followed in its chain by its own second stage, so that it
feeds nothing but that stage and never ends a chain. SDFH has only QN, so
every stage of a chain inverts, which the shift test must allow for.


Reference model
---------------

The reference model is plain Python 3.11 in ``model/`` and needs nothing
outside the standard library. It has two layers. ``model/av1_lr.py`` carries
out the upscaling and loop-restoration processes of the AV1 Bitstream &
Decoding Process Specification on whole planes, with the specification's own
integer arithmetic, and is the arbiter whenever the RTL and the model
disagree. ``model/srlr_model.py`` turns a frame description into what the
testbench sees at the ports: register writes, the ``lrp_`` and ``cdef_``
streams, and the expected ``dst_`` stream. The expected pixels always come
from the frame-level processes, never from a second copy of the block's
slice and pass scheme, so a fault in our slicing shows up as a mismatch
instead of being reproduced.

Specification processes
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - function
     - AV1 specification text it follows
   * - ``upscale_plane``, ``superres_step``
     - section 7.16, Upscaling process
   * - ``superres_frame_width``, ``mi_cols``
     - Superres params syntax and Compute image size function
   * - ``restore_plane``
     - section 7.17, Loop restoration process, and 7.17.1, Loop restore
       block process
   * - ``_Restorer.self_guided``, ``_Restorer.box_filter``
     - sections 7.17.2, Self guided filter process, and 7.17.3, Box filter
       process
   * - ``_Restorer.wiener``, ``wiener_coefficient``, ``rounding_variables``
     - sections 7.17.4, Wiener filter process, 7.17.5, Wiener coefficient
       process, and 7.11.3.2, Rounding variables derivation process
   * - ``source_row_index``, ``_Restorer.get_source_sample``
     - section 7.17.6, Get source sample process
   * - ``count_units_in_frame``
     - Read loop restoration syntax

The tables ``UPSCALE_FILTER`` and ``SGR_PARAMS`` and the decoded parameter
ranges are typed in from the specification. ``restore_plane`` walks a plane
in the specification's blocks (4x4 in luma, 2x2 in 4:2:0 chroma) and gives
each block its stripe and unit as section 7.17.1 does. A unit missing from
the unit map is RESTORE_NONE.

``upscale_plane`` takes ``SRC_WIDTH`` as the specification's ``maxX + 1``.
Without super-resolution the specification returns the frame unchanged, and
the model programs ``STEP = INIT_POS = 16384`` instead, which is an exact
identity (unit test ``test_upscale_identity_without_superres``).

Port-level model
~~~~~~~~~~~~~~~~

A frame is described by ``UpscaledWidth``, ``FrameHeight``, ``SuperresDenom``
(8 for none), bit depth, whether 4:2:0 chroma is present, the unit size of
luma and chroma, the interior tile-column starts in downscaled luma columns,
and a unit map per plane. From it the model derives each plane's registers as
the specification does:

- ``SRC_WIDTH`` is ``(MiCols * 4) >> subX``, ``DST_WIDTH`` is
  ``Round2(UpscaledWidth, subX)`` and ``PLANE_H`` is
  ``Round2(FrameHeight, subY)``.
- ``STEP`` and ``INIT_POS`` are ``stepX`` and ``initialSubpelX`` of section
  7.16, from ``Round2(FrameWidth, subX)`` and ``DST_WIDTH``.
- ``TILE_EDGE i`` is placed as the reference decoder places a tile column,
  ``upscaled_x0 = downscaled_x0 * SuperresDenom / 8`` with
  ``downscaled_x0`` in plane columns.

Note that the reload value at a tile-column edge, ``INIT_POS - 16384 + e *
STEP``, equals the position carried from the left, so tile-column edges never
change the expected pixels. The yuv_9to8 case places two edges inside slices
of both planes, where a wrong reload shows up as wrong pixels.

Each plane gets seeded pseudo-random content: a gradient, a periodic texture,
rectangular patches that drive some areas into 0 and full scale, one-pixel
columns at 0 or full scale, and noise. The deblocked frame is the CDEF frame
with a small independent perturbation, so that every row taken from outside a
stripe is distinguishable. Both frames are upscaled with ``upscale_plane``
and restored with ``restore_plane``.

Unit parameters are drawn from the decoded ranges of the Read loop
restoration unit syntax. Chroma Wiener units have a first tap of zero. A
self-guided set without a radius-2 pass has ``XQD0 = 0``, and one without a
radius-1 pass has ``XQD1 = Clip3(-32, 95, 128 - XQD0)``, as the decoder
derives them. Wiener and none words carry random taps in bits 41:0, so that
the testbench checks that a none unit ignores them.

Stream order
~~~~~~~~~~~~

Within a frame, the slices of one stripe of one plane follow each other. A
frame with chroma goes Y stripe 0, Cb stripe 0, Cr stripe 0, Y stripe 1, and
so on. A plane with fewer stripes simply drops out of the later rounds. For
every slice the model writes, in order:

- the header word and one unit word for each unit that the slice's restored
  columns overlap, which for a slice with STRIPE_LAST also covers the tail
  pass's columns (``lrp.hex``),
- the two rows above the stripe, the two rows below and the ``R`` stripe
  rows, each chosen by the row rule of section 7.17.6 (``cdef.hex``),
- the ``R`` restored rows of columns ``A_k - 3`` to ``A_(k+1) - 4`` (from 0
  in the first slice), and after the last slice of a stripe the ``R`` rows
  of the tail pass, columns ``A_end - 3`` to ``DST_WIDTH - 1`` (``dst.hex``).

``A_(k+1)`` is taken as ``DST_WIDTH`` when no column reaches the end of the
slice's source columns. The generator stops with an error if that happens
before the last slice, and it does not happen in any of the cases below.

Case generator
~~~~~~~~~~~~~~

``python3 model/gen_cases.py`` rewrites every case in ``tests/cases/``, and
``python3 model/gen_cases.py small workload`` only the named ones. The output
depends only on the seeds in the generator, so a rerun reproduces the
committed files byte for byte. The files are generated and must not be edited
by hand. Unit tests of the model run with ``python3 -m pytest
tests/test_model.py``.

2:1 is ``SuperresDenom = 16`` and 9:8 is ``SuperresDenom = 9``. Luma stripes
are 64 rows with an offset of 8, so the first stripe has 56 rows. Widths in
the table are the source and upscaled luma widths.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - what it covers
     - ``cdef_`` beats
     - ``dst_`` beats
     - ``dst_eos``
   * - small
     - 128 to 256 x 56, 2:1, 10-bit, units 64
     - one stripe of two slices with self-guided, Wiener and none units.
       Reused for resets, stalls, errors and commits.
     - 3,840
     - 7,168
     - 3
   * - workload
     - 256 to 512 x 120, 2:1, 10-bit, units 64
     - full 128-column slices in a 56-row and a 64-row stripe. The first
       stripe mixes every unit kind, and the 64-row stripe, which sets the
       slice figure, is self-guided on every column with sets of both radii,
       radius 1 only and radius 2 only. Throughput and power.
     - 16,384
     - 30,720
     - 10
   * - sustained_1to1
     - 256 x 120, 1:1, 10-bit, units 64
     - the same geometry without super-resolution (64-column slices)
     - 16,384
     - 15,480
     - 10
   * - yuv_9to8
     - 216 to 243 x 72, 9:8, 8-bit, 4:2:0, units 64 (luma) and 32 (chroma)
     - interleaved Y, Cb and Cr stripes, a 24-column last luma slice, an odd
       ``DST_WIDTH``, two tile-column edges inside slices of each plane
       (luma 72 and 144, chroma 36 and 72)
     - 13,392
     - 13,320
     - 22
   * - sgr_edges
     - 192 to 384 x 64 at 2:1, then 192 x 64 at 1:1, 10-bit, units 64
     - set 0 next to set 9, set 10 next to set 14, Wiener and none next to
       self-guided, set 0 and a radius-1-only set across slice boundaries at
       2:1 and 1:1, a radius-2-only set in the 1:1 tail pass
     - 13,824
     - 18,496
     - 16
   * - frame_edges
     - 200 to 400 x 130, 2:1, 8-bit, units 64
     - first, full middle and 10-row last stripes, an 8-column last slice,
       every unit kind along the top and bottom edges, self-guided and none
       at the left edge, self-guided and Wiener at the right edge and in the
       tail pass
     - 14,200
     - 26,000
     - 15
   * - commit
     - source 128 x 56 three times: 2:1 10-bit units 64, 1:1 8-bit units 128,
       9:8 10-bit units 256
     - a new configuration for every frame, back to back
     - 11,520
     - 14,896
     - 9

Case files
~~~~~~~~~~

Every file is read with ``$readmemh``. Its first line is the number of
entries that follow, in hex, and each entry is one line of fixed width.
Multi-frame cases hold all their frames in one set of files, one after the
other.

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - entry
   * - ``regs.hex``
     - 13
     - ``{frame[7:0], addr[11:0], data[31:0]}``: every register write of
       frame ``frame``, ending with the COMMIT write (address 0x004, data
       1). The testbench commits a frame's writes before it sends that
       frame's FRAME_FIRST header.
   * - ``lrp.hex``
     - 16
     - one 64-bit ``lrp_data`` word
   * - ``cdef.hex``
     - 6
     - ``{eos, eol, data[19:0]}``, one ``cdef_`` beat
   * - ``dst.hex``
     - 6
     - ``{eos, eol, keep[1:0], data[19:0]}``, one expected ``dst_`` beat
   * - ``marks.hex``
     - 4
     - one entry for each expected ``dst_eos``, in order, described below

.. list-table:: ``marks.hex`` entry
   :header-rows: 1

   * - bits
     - meaning
   * - 0
     - a full slice that is not the first of its stripe: 64 source columns,
       so 128 restored columns at 2:1 and 64 at 1:1
   * - 1
     - the tail pass of a stripe
   * - 2
     - the last ``dst_eos`` of a frame, which is always a tail pass
   * - 15:8
     - frame index within the case

Bit 0 does not distinguish stripe heights, so the slices of a 56-row first
stripe are marked as well. They take fewer cycles than those of a 64-row
stripe, so the largest interval still comes from the second stripe of
workload and sustained_1to1.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model has not been compared with the output of a reference decoder,
because none is installed here. Its unit tests check the table properties
that the specification states, the identities (phase 0 upscaling, a Wiener
unit with zero taps, a self-guided unit with ``w1 = 128``), the derived
values of section 7.16 for 4K at 2:1 and 9:8, and the Wiener and self-guided
filters against a second, separately written whole-plane form of the same
text. A misreading of the specification that both forms share would not be
found. The mutants that we tried by hand on the filters (a swapped
self-guided weight, a changed ``a2`` divisor, a wrong row parity, a wrong
unit-row offset, no Wiener intermediate clip) each failed a test.

The Wiener intermediate clip of section 7.17.4 is reached only by a large
centre tap over a narrow full-scale feature. The cases carry Wiener units
with the horizontal taps -5, -23 and -17 over one-pixel columns, which reach
the upper bound in yuv_9to8 and the lower bound in sustained_1to1. No 2:1
case reaches it, because the upscaler widens the columns first.

Luma units are 64 samples or more, as the Loop restoration params syntax
allows. Luma units of 32 would put two unit rows in one 64-row stripe,
which the unit list of a slice cannot express, so no case uses them.


Testbench
---------

The top-level testbench ``srlr_tb`` (``tb/srlr_tb.sv``) drives every port of
``srlr_top`` from a case that the reference model writes, and compares every
restored beat with the model's. It is written from the interface document
("Croaker-SRLR interface") alone and sees the design only at its ports. It runs under
Verilator (``--binary --timing``) from the project's root, once for each entry
of the ``bench`` list in ``design.json``, with ``clk`` at ``+period_ns`` (943 ps)
and ``hclk`` at 2.5 ns on an unrelated phase.

Cases
~~~~~

``model/gen_cases.py`` writes one folder per case under ``tests/cases/``. Each
file is read with ``$readmemh``, and its first entry is the number of entries
that follow.

.. list-table::
   :header-rows: 1

   * - file
     - entry
   * - ``regs.hex``
     - ``{frame[7:0], addr[11:0], data[31:0]}``; the writes of frame ``f`` end
       with its COMMIT
   * - ``lrp.hex``
     - one 64-bit header or unit word
   * - ``cdef.hex``
     - ``{eos, eol, data[19:0]}``, one pixel beat
   * - ``dst.hex``
     - ``{eos, eol, keep[1:0], data[19:0]}``, one expected output beat
   * - ``marks.hex``
     - one for each expected ``dst_eos``: bit 0 a full slice inside a stripe
       that is not the stripe's first, bit 1 a tail pass, bit 2 the last pass of
       a frame, bits 15:8 the frame

How a case is played
~~~~~~~~~~~~~~~~~~~~

The register player writes frame ``f``'s staging registers over AHB-Lite,
polls ``STATUS.PENDING`` until the previous COMMIT has been taken, and then
writes COMMIT. The parameter driver holds frame ``f``'s FRAME_FIRST header
until that COMMIT has completed and another 10 ns plus one ``clk`` period have
passed, so the header always falls in the window where the specification says
the new set applies. Every COMMIT that is made with PENDING clear is read back
as not rejected.

The pixel and parameter drivers keep valid high and the data stable until a
beat moves. By default they never starve the block and ``dst_ready`` stays
high. With ``+stall=1`` both inputs get random gaps of up to 3 cycles, with
occasional starvation of 50 to 400 cycles, and ``dst_ready`` is high on about
65% of cycles with occasional stalls of 20 to 300 cycles. In that mode the
even slices have their parameters sent ahead, since their first pixel waits
until their header has been taken, and the odd slices have them sent behind,
since their header waits until their first pixel has been taken. Both waits
add a random 0 to 200 cycles.

The sink compares every beat it takes with the next entry of ``dst.hex``:
the pixels of both lanes, ``dst_keep``, ``dst_eol`` and ``dst_eos``. The upper
pixel of a beat with ``dst_keep = 01`` must be zero. The first twelve
mismatches are printed with the beat index, the frame, the output pass, the
row within the pass and the column offset from the pass's first restored
column. A beat beyond the expected count is an error.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - output data
     - every beat equals the model's; the run ends only when all expected
       beats have arrived and all input beats have been taken
   * - ``dst_`` protocol
     - once ``dst_valid`` is high with ``dst_ready`` low, the next cycle has
       ``dst_valid`` high and the same ``dst_data``, ``dst_keep``, ``dst_eol``
       and ``dst_eos``
   * - core reset
     - ``cdef_ready``, ``lrp_ready`` and ``dst_valid`` are low at every rising
       ``clk`` edge from the second one that samples ``rst_n`` low up to and
       including the second one that samples it high again
   * - AHB-Lite
     - ``hreadyout`` is high and ``hresp`` is OKAY at every rising ``hclk``
       edge once ``hresetn`` has acted, during ``hresetn`` too
   * - registers
     - ``ID`` reads 0x534C5231, an unused address reads zero, a byte write
       has no effect, a halfword read returns zero, and a read whose address
       phase overlaps the data phase of a write to the same register returns
       the new value; ``STATUS.BUSY`` and ``IRQ_STATUS`` read zero after reset
       and after a clean stream, and ``irq`` is low then
   * - status
     - ``STATUS.BUSY`` reads one halfway through the third output pass of the
       plain runs; after a clean run ``SLICE_COUNT`` equals the slices
       completed since the last core reset, counted either without or with
       the tail passes
   * - watchdog
     - a run fails when no beat moves on any stream for 60,000 cycles, or
       after 5 ms of simulated time

We read the reset rule of the interface this way. Call ``e1`` the first rising
edge at which ``rst_n`` is sampled high again. Ready and valid must be low in
the cycles that end at ``e1`` and at the edge after it, so a beat offered in
the first cycle after the reset can move at the third edge at the earliest.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review finding
   * - ``+test=workload``
     - sustained 2:1 at 10 bits, 512 columns by 120 rows (two stripes of four
       slices); prints the throughput figures; activity for power
     - DR1, DR2, DR4, DR6
   * - ``+test=sustained_1to1``
     - sustained 1:1, 256 columns by 120 rows; prints the 1:1 figures
     - DR1, DR4, DR6
   * - ``+test=yuv_9to8``
     - 9:8 at 8 bits, Y, Cb and Cr slices interleaved by stripe, two tile-column
       edges, a narrow last slice
     - DR4, DR5
   * - ``+test=sgr_edges``
     - two frames (2:1, then 1:1) with self-guided sets 0 and 9, 10 and 14, and
       none and Wiener units, next to each other inside a slice and across
       slice boundaries
     - DR1, DR3
   * - ``+test=frame_edges``
     - 2:1 at 8 bits, 400 by 130, so the last stripe and the last slice are
       short and all four frame edges are restored
     - DR4
   * - ``+test=commit``
     - three frames with three sets; see below
     - DR7
   * - ``+test=small +stall=1``
     - backpressure and starvation at every port, parameters ahead of and
       behind the pixels
     -
   * - ``+test=small +reset=core``
     - ``rst_n`` alone in mid-traffic, twice; see below
     - DR7
   * - ``+test=small +reset=ahb``
     - ``hresetn`` alone in mid-traffic with a COMMIT pending; see below
     - DR7
   * - ``+test=small +error=1``
     - nine malformed slices, then the case clean; see below
     -
   * - ``+test=yuv_9to8 +stall=1``
     - the 9:8 chroma case under backpressure and starvation
     - DR5
   * - ``+test=frame_edges +reset=ahb``
     - the ``hresetn`` run on the larger 8-bit case with short edge stripes
     - DR7

In the commit run, the parameter driver holds the header of frame 0's second
slice, frame 1's COMMIT is written, and the header is released as soon as the
write completes, one or two ``clk`` cycles later. Frame 2's COMMIT is written
while the middle beat of frame 1's first output slice is leaving. A second
COMMIT then follows with luma ``INIT_POS`` changed in the staging registers
while frame 2's header is held back. It must complete with zero wait states,
leave PENDING set, set ``IRQ_STATUS.REJECTED`` and ``irq`` (enabled for this
run) and leave frame 2's set alone, which the comparison of frame 2's output
shows. Every frame is compared with the output of its own set.

In the ``rst_n`` run, the core is reset after a third of the case's output
beats with no COMMIT pending. The drivers offer the first beats of the case
again from inside the reset, so a beat is on both inputs in the first cycle
after it. The whole case is then replayed without a new COMMIT, since the core
keeps its set. During the replay the same set is written and committed, and
``rst_n`` is asserted again at the same point. The second replay must match,
and its FRAME_FIRST header must take the pending set, so PENDING reads clear
at the end.

In the ``hresetn`` run, after frame 0 has taken its set, a different set is
committed and left pending, a second COMMIT sets ``IRQ_STATUS.REJECTED``,
``IRQ_ENABLE`` is set and ``FORMAT`` is changed. After a third of the output
beats ``hresetn`` is held low for four ``hclk`` cycles while the core streams
on. The first transfer after it, in the first cycle with ``hresetn`` high, is a
write of ``IRQ_ENABLE`` that must read back. ``IRQ_STATUS`` and ``FORMAT`` must
read their reset value of zero and ``irq`` must be low. The frame must still
match. Then the set is written again, committed once PENDING has cleared,
and the case is replayed as the next frame and compared.

In the malformed-stream run, each error comes as one slice built from the
case's first slice, with all of its parameter words and its pixel beats up to
a ``cdef_eos``. They are sent in this order:

.. list-table::
   :header-rows: 1

   * - stream
     - expected bit
   * - right after reset, the first slice with STRIPE_FIRST and FRAME_FIRST
       cleared
     - ORDER
   * - the first row's last beat without ``cdef_eol``
     - STREAM
   * - ``cdef_eol`` on the 16th beat of the first row
     - STREAM
   * - ``cdef_eos`` with the first row's ``cdef_eol``, ending the slice's pixels
     - STREAM
   * - the first unit word in place of the header
     - PARAM
   * - the first unit word with TYPE 3
     - PARAM
   * - the header with PLANE 3
     - PARAM
   * - the slice without STRIPE_FIRST, while the block is still dropping
     - none
   * - the first slice complete, then a header for the next stripe and the next
       64 columns, without STRIPE_FIRST or FRAME_FIRST
     - ORDER

For each, exactly the expected ``IRQ_STATUS`` bit must be set, ``irq`` must be
high, and every beat and word sent must be taken. Output beats that appear
must be a prefix of the case's expected output. After clearing the bit, ``irq``
must be low. A clean run of the whole case follows and must match exactly.
We read the recovery rule as one pixel slice, up to its ``cdef_eos``, dropped
for each slice that is in error or dropped, so each scenario sends exactly one
slice of pixels for each header or stray word. A slice without STRIPE_FIRST
that comes while the block is dropping is dropped with it and raises no
error, because the block resumes only at a header with STRIPE_FIRST.

Throughput
~~~~~~~~~~

The sink records the cycle of every expected ``dst_eos``. In the sustained runs:

- ``slice_cycles`` is the largest interval between the last beats of
  consecutive slices, ending at a slice marked full in ``marks.hex``;
- ``tail_cycles`` is the largest interval ending at a tail pass;
- ``first_slice_cycles`` is the largest interval ending at a stripe's first
  slice after another stripe's tail pass, or from the later of the run's first
  taken pixel and first taken header to its first ``dst_eos``.

The workload prints ``FIGURE slice_cycles``, which sign-off takes as
``bench_slice_cycles`` and holds to its goal of 4,900. A higher figure is left
to that goal and does not fail the run.

From its own figures each sustained run computes the cycles of one 4K120
4:2:0 frame at its own ratio and fails when they exceed 8,830,000
(1.06 GHz / 120). The workload gives the 2:1 frame and ``sustained_1to1`` the
1:1 frame. No run uses a figure that it did not measure. The frame has a luma
plane of 3840 x 2160 and two chroma planes of 1920 x 1080::

    luma stripes     SY = ceil((2160 + 8) / 64) = 34
    chroma stripes   SC = ceil((1080 + 4) / 32) = 34
    slices a stripe  nY = 1920 / 64 = 30 and nC = 960 / 64 = 15 at 2:1,
                     nY = 60 and nC = 30 at 1:1
    fill             F  = max(0, first_slice_cycles - slice_cycles)
    chroma slice     sC = ceil(slice_cycles * 37 / 69)
    chroma tail      tC = ceil(tail_cycles * 37 / 69)

    frame = SY * (nY * slice_cycles + F + tail_cycles)
          + 2 * SC * (nC * sC + F + tC)

A chroma slice is charged 37 of the 69 row passes of a luma slice (32 stripe
rows, four edge rows and the copy pass, against 64, four and one). Every stripe
is charged as a full one, although the first and last luma stripes hold 56
rows. The fill is charged unscaled for every stripe of every plane. At the
2:1 goal of 4,900 the slices alone take 4,998,000 luma and 2,680,560 chroma
cycles, which leaves 1,151,440 for the fills and tail passes of the 102
stripes, about 11,290 each. The chroma terms are scaled, not measured,
because no sustained chroma case exists.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_x/run.sh`` builds ``srlr_top`` with the files of ``design.json``
and the macro models in ``tb/models`` under Icarus Verilog (``-g2012``) with
``tests/reset_x/srlr_reset_x_tb.sv``. All inputs are held at known idle values
from time zero, ``rst_n`` is low for 16 ``clk`` cycles and ``hresetn`` for 8
``hclk`` cycles. For the next 64 ``clk`` and 32 ``hclk`` cycles, ``cdef_ready``,
``lrp_ready``, ``dst_valid``, ``dst_keep``, ``dst_eol``, ``dst_eos``,
``scan_out``, ``hreadyout``, ``hresp`` and ``irq`` must each be 0 or 1. The
script exits non-zero otherwise, or when the design does not build. It takes
another project root as its argument, so it can be pointed at a copy. It was
seen to fail on a copy whose ``dst_keep``, ``dst_eol`` and ``dst_eos``
registers had no reset.

Input-to-row-buffer latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A directed testbench (``tests/latency``) drives a 1:1, 10-bit frame of 32 x 16
distinct pixels with one beat every four cycles, so that no beat waits in the
input FIFO, and sends the slice header 200 cycles ahead of the first pixel.
For each pair written into a row buffer it finds, by value, the beat that let
the pair launch (the one that carries column c + 5, or the row's last column)
and counts the cycles from that beat's acceptance to the write. The 252
straight-through pairs of the upper edge and stripe rows all take 12 cycles.
A copy of the RTL with one more register on the row-buffer write takes 13,
and the test fails on it. Pixels that arrive together with a frame's first
header wait for the slice set-up and take longer; the bound is read as the
pipeline's depth, not as that wait.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 12-cycle bound from ``cdef_`` to the row buffers is inside the block.
  The top checks the pipeline depth at elaboration, and an assertion holds
  the upscaler's valid bit to the stage token in every cycle. A directed
  testbench of its own measures the bound (see below).
- ``dst_data``, ``dst_keep``, ``dst_eol`` and ``dst_eos`` are compared only
  on beats that move, and ``hrdata`` only on reads.
- ``STATUS.CORE_RESET`` is checked only as a window: it must read 1 at least
  once in the 500 ns after ``rst_n`` and 0 at the end of it, because the time
  of the status transfer is not specified. For the same reason
  ``STATUS.BUSY`` is read only in the middle of a pass, where any transfer has
  long completed.
- The reset values of the plane registers are not given, so after ``hresetn``
  only ``ID``, ``IRQ_STATUS`` and ``FORMAT`` are compared with their reset
  values.
- ``hburst`` and ``hprot`` vary only in the runs with ``+stall=1``, and apart
  from one write followed by a read, no address phase overlaps the previous
  data phase. ``hready`` is low, for three wait states of another slave,
  only around one write and one read of ``IRQ_ENABLE``.
- A COMMIT within 10 ns of a FRAME_FIRST header is never made, because either
  outcome is allowed.
- The mutants that survive the runs are listed in the run records. Each
  needs a better test.
- The random stalls use seed 1, so each run repeats exactly and no other
  sequence is tried.
