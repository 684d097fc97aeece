Croaker-SRLR interface
======================

Croaker-SRLR sits between the CDEF engine and the frame-buffer writer of the
AV1 decoder pipe. It takes CDEF output one slice at a time, upscales it
horizontally by the AV1 super-resolution process and applies loop
restoration, and returns the restored pixels. Software programs the frame
geometry over AHB-Lite; the decoder's sequencer sends a slice header and the
restoration-unit parameters over a 64-bit stream beside the pixels.

This document gives everything that is visible at the ports. The numbers here
are the ones the testbench checks.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``LANES``
     - 2
     - pixels per clock on ``cdef_`` and ``dst_``, and output columns launched
       per window advance. The bench runs and the sign-off were made at 2.
       No other value has been run.

Ports
-----

Every port is registered inside the block, so there is no combinational path
from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - --
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronous; released synchronously by the SoC
   * - ``hclk``
     - in
     - 1
     - --
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - register-file reset, active low, synchronous
   * - ``cdef_valid``
     - in
     - 1
     - clk
     - pixel beat valid
   * - ``cdef_ready``
     - out
     - 1
     - clk
     - pixel beat accepted when both are high
   * - ``cdef_data``
     - in
     - LANES x 10
     - clk
     - pixels of consecutive source columns, the leftmost in bits 9:0
   * - ``cdef_eol``
     - in
     - 1
     - clk
     - last beat of a row
   * - ``cdef_eos``
     - in
     - 1
     - clk
     - last beat of a slice (with ``cdef_eol``)
   * - ``lrp_valid``
     - in
     - 1
     - clk
     - parameter word valid
   * - ``lrp_ready``
     - out
     - 1
     - clk
     - parameter word accepted when both are high
   * - ``lrp_data``
     - in
     - 64
     - clk
     - slice header or unit word
   * - ``dst_valid``
     - out
     - 1
     - clk
     - restored beat valid
   * - ``dst_ready``
     - in
     - 1
     - clk
     - restored beat taken when both are high
   * - ``dst_data``
     - out
     - LANES x 10
     - clk
     - restored pixels of consecutive columns, the leftmost in bits 9:0
   * - ``dst_keep``
     - out
     - LANES
     - clk
     - bit i set when pixel i of the beat is a real column
   * - ``dst_eol``
     - out
     - 1
     - clk
     - last beat of a restored row
   * - ``dst_eos``
     - out
     - 1
     - clk
     - last beat of a slice or of a tail pass (with ``dst_eol``)
   * - ``hsel`` ... ``hresp``
     - --
     - --
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``,
       ``hresp`` out
   * - ``irq``
     - out
     - 1
     - hclk
     - level interrupt, high while any enabled ``IRQ_STATUS`` bit is set
   * - ``scan_en``
     - in
     - 1
     - --
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - --
     - held high in every test mode
   * - ``scan_in``
     - in
     - 17
     - --
     - chain inputs; chains 0 to 15 on ``clk``, chain 16 on ``hclk``
   * - ``scan_out``
     - out
     - 17
     - --
     - chain outputs, tied low in the RTL until scan insertion

Pixels are 10-bit containers. For 8-bit video only bits 7:0 are used and bits
9:8 must be zero.

Streams
-------

All three streams use valid/ready. A beat moves on a rising ``clk`` edge where
valid and ready are both high. The sender may not drop valid or change the
data of a beat that has not moved, and may not wait for ready before raising
valid. Ready may change at any time and does not depend on valid in the same
cycle.

Geometry of a slice
~~~~~~~~~~~~~~~~~~~

A plane is processed stripe by stripe, as in the loop-restoration process of
the AV1 specification. Stripes are ``STRIPE.HEIGHT`` rows high (64 for luma,
32 for 4:2:0 chroma) and start ``STRIPE.OFFSET`` rows above a multiple of the
height (8 and 4), so stripe ``s`` covers plane rows ``StripeStartY`` to
``StripeEndY`` with ``StripeStartY = s * HEIGHT - OFFSET`` and
``StripeEndY = StripeStartY + HEIGHT - 1``. Only rows inside the plane are
restored, so the stripe has ``R = min(StripeEndY, PLANE_H - 1) - max(StripeStartY, 0) + 1``
rows (56 for the first luma stripe).

A stripe is cut into slices of 64 source columns; the last slice of a stripe
holds what is left of ``SRC_WIDTH`` (an even number). For upscaled column
``x`` the source position is ::

    pos(x) = INIT_POS - 16384 + x * STEP
    srcXPx(x) = pos(x) >> 14            (arithmetic shift)
    phase(x)  = (pos(x) & 16383) >> 8

and the upscaler reads source columns ``srcXPx - 3`` to ``srcXPx + 4``,
clamped to ``0 .. SRC_WIDTH - 1``. Slice ``k`` holds source columns
``S_k .. E_k - 1``. It upscales columns ``A_k`` to ``A_(k+1) - 1``, where
``A_0 = 0`` and ``A_(k+1)`` is the first column with ``srcXPx + 4 > E_k - 1``.
It returns the restored columns three behind them, ``A_k - 3`` to
``A_(k+1) - 4`` (from 0 in the first slice). After the last slice of a stripe
the block runs a tail pass that returns the remaining restored columns
``A_end - 3`` to ``DST_WIDTH - 1``, reusing the source columns kept from the
last slice.

Examples for 3840 output columns:

.. list-table::
   :header-rows: 1

   * - ratio
     - STEP
     - INIT_POS
     - slice 0 restored
     - slice 1 restored
     - tail
   * - 2:1 (1920 source)
     - 8192
     - 12417
     - 0 .. 117 (118)
     - 118 .. 245 (128)
     - 3830 .. 3839 (10)
   * - 1:1 (no super-resolution)
     - 16384
     - 16384
     - 0 .. 56 (57)
     - 57 .. 120 (64)
     - 3833 .. 3839 (7)

Without super-resolution software programs ``STEP = INIT_POS = 16384``, which
selects filter phase 0 (a single tap of 128) for every column, so the upscaler
passes the source through.

Pixel input (``cdef_``)
~~~~~~~~~~~~~~~~~~~~~~~

For each slice the host sends, in this order:

1. the two rows above the stripe, ``StripeStartY - 2`` and ``StripeStartY - 1``;
2. the two rows below the stripe, ``StripeEndY + 1`` and ``StripeEndY + 2``;
3. the ``R`` rows of the stripe, top to bottom.

Each row holds the slice's source columns, ``LANES`` pixels a beat, with
``cdef_eol`` on its last beat; ``cdef_eos`` marks the last beat of the slice.
The rows above and below are the ones that the AV1 specification's
``get_source_sample`` returns for those row numbers: the deblocked, not yet
CDEF-filtered rows where they lie outside the stripe and inside the plane, and
the clamped CDEF rows at the plane's top and bottom edges (for the first luma
stripe both upper rows are CDEF row 0). The third row beyond each edge is made
inside the block by repeating the second.

Parameters (``lrp_``)
~~~~~~~~~~~~~~~~~~~~~

Each slice starts with one header word, followed by one unit word for each
restoration unit that the slice's restored columns overlap, left to right.
The unit list of a slice that ends a stripe also covers the tail pass's
columns. The unit of column ``x`` is ``min(x >> UNIT_SIZE, unitCols - 1)``
with ``unitCols = max((DST_WIDTH + (1 << (UNIT_SIZE - 1))) >> UNIT_SIZE, 1)``,
as in the AV1 specification.

Header word (bit 63 set):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - HEADER
     - 1
   * - 62:61
     - PLANE
     - 0 luma, 1 Cb, 2 Cr; 3 is an error. Cb and Cr use the chroma bank.
   * - 60
     - FRAME_FIRST
     - first slice of a frame: a pending configuration is taken here
   * - 59
     - STRIPE_FIRST
     - first slice of a stripe
   * - 58
     - STRIPE_LAST
     - last slice of a stripe; the tail pass follows it
   * - 55:48
     - STRIPE
     - stripe index ``s``
   * - 12:0
     - SRC_COL
     - first source column of the slice, a multiple of 64
   * - others
     - --
     - zero

Unit word (bit 63 clear):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 62:61
     - TYPE
     - 0 none, 1 Wiener, 2 self-guided; 3 is an error
   * - 6:0, 13:7, 20:14
     - WV0, WV1, WV2
     - Wiener vertical taps 0 to 2 (signed), the AV1 ``LrWiener[...][0]``
   * - 27:21, 34:28, 41:35
     - WH0, WH1, WH2
     - Wiener horizontal taps 0 to 2 (signed), ``LrWiener[...][1]``
   * - 3:0
     - SET
     - self-guided parameter set, ``LrSgrSet``
   * - 11:4
     - XQD0
     - self-guided weight ``LrSgrXqd[0]`` (signed)
   * - 19:12
     - XQD1
     - self-guided weight ``LrSgrXqd[1]`` (signed)

The self-guided fields share bits 19:0 with the Wiener taps, and TYPE tells
which are meant. Bits 60:42 are zero. The taps and weights are the decoded
values of the AV1 specification. The fourth Wiener tap is
``128 - 2 * (tap0 + tap1 + tap2)``. A unit of type none ignores bits 41:0.
A self-guided unit ignores bits 41:20.

Restored output (``dst_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each slice the block returns the ``R`` restored rows of the stripe, top to
bottom, each holding the slice's restored columns from the leftmost,
``LANES`` columns a beat. Rows are never packed across each other or across
slices: the last beat of a row with an odd column count has ``dst_keep = 01``
and its upper pixel is zero. ``dst_eol`` marks the last beat of each row and
``dst_eos`` the last beat of the slice. The tail pass that follows the last
slice of a stripe returns its ``R`` rows in the same way, with its own
``dst_eos``.

Ordering rules
~~~~~~~~~~~~~~

- The slices of one stripe of one plane arrive consecutively, from the one
  with STRIPE_FIRST to the one with STRIPE_LAST. Stripes and planes may then
  come in any order. A header for another plane or stripe before a stripe is
  finished sets ``IRQ_STATUS.ORDER`` and is handled as a malformed stream.
- Pixels and parameters are independent streams. The block accepts pixels of
  a slice before its header has arrived, up to its input buffer, and the
  header and unit words of the next slice while the current one is in work.
  The pixels of a slice can wait at ``cdef_`` until its header has been
  accepted, so the host must not hold a header back until its slice's pixels
  have moved.
- While the core holds a taken set for a FRAME_FIRST header
  whose frame has not started and a newer COMMIT is pending, the block
  accepts no further FRAME_FIRST header until that frame starts, and other
  parameter words at most every second cycle. ``lrp_ready`` then rises only
  for a word that has been offered for a cycle already. The held header takes
  its own set when it is accepted (see Commit).
- A slice is processed only when its header, its unit words, and the pixels
  for the row being upscaled are present. The restored output of a slice
  starts only after its first restored row is complete. While ``dst_`` is
  stalled the block stops taking pixels and parameters once its buffers are
  full, so the receiver of ``dst_`` must never wait for transfers on
  ``cdef_`` or ``lrp_``.
- The restored output of a slice is complete only once the next slice of the
  stripe, or the tail pass, has started. The tail pass starts by itself.

Malformed streams
~~~~~~~~~~~~~~~~~

Each of these sets a bit of ``IRQ_STATUS``:

.. list-table::
   :header-rows: 1

   * - case
     - bit
   * - ``cdef_eol`` at a beat other than the row's last, or missing at it;
       ``cdef_eos`` anywhere but the slice's last beat
     - STREAM
   * - a header where a unit word is expected, a unit word where a header is
       expected (a run of them counts as one dropped slice, with one pixel
       slice), TYPE or PLANE of 3
     - PARAM
   * - a header for another plane or stripe before STRIPE_LAST, or a slice
       without STRIPE_FIRST where a stripe must start
     - ORDER

After an error the block drops the rest of the stripe: it takes pixel beats up
to and including each ``cdef_eos`` and parameter words up to each header, and
outputs nothing more of that stripe. Beats already returned stand. It resumes
with the next header that has STRIPE_FIRST set, whose pixels follow the
dropped ones. After an error and until the next ``rst_n``, FRAME_FIRST
headers are not held for a pending COMMIT. One accepted then, while an
earlier frame's set still waits, gets its set when that frame starts, so
PENDING can stay set longer than 25 ns after the header was accepted.

Registers
---------

The register file is an AHB-Lite slave on ``hclk`` with zero wait states:
``hreadyout`` is never held low and ``hresp`` is always OKAY. Registers are
32 bits at word addresses. Only word transfers (``hsize = 2``) have an effect;
others complete with no effect and read zero. Reads of unused addresses return
zero. ``hburst`` and ``hprot`` are ignored.

The frame registers are staging registers. A write of 1 to ``COMMIT`` copies
all of them into a shadow set and hands that set to the core, which starts
using it at the next slice header with FRAME_FIRST. A frame therefore never
mixes two configurations, except across a core reset (see Resets).

Bits outside a register's fields read 0, and writes to them are ignored.

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x534C5231
     - block identifier
   * - 0x004
     - COMMIT
     - WO
     - --
     - bit 0: write 1 to commit the staging registers; reads 0
   * - 0x008
     - STATUS
     - RO
     - PENDING 1, see Resets; other bits 0
     - bit 0 PENDING (a commit waits for its frame); bit 1 BUSY (set while
       the core sets up a slice or launches the columns of a slice or tail
       pass; a pass's last beats can still leave ``dst_`` after it clears);
       bit 2 CORE_RESET (the core has been reset since the last status
       transfer)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 STREAM, bit 1 PARAM, bit 2 ORDER, bit 3 REJECTED
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits
   * - 0x014
     - SLICE_COUNT
     - RO
     - 0
     - bits 15:0: slices whose last pass has run since the core's reset,
       modulo 65536; tail passes and slices dropped or cut by an error do not
       count
   * - 0x018
     - FORMAT
     - RW, staged
     - 0
     - bit 0 BITS10: 1 for 10-bit video, 0 for 8-bit

Plane registers, all RW, staged and reset to 0, at base 0x100 for luma and
0x180 for chroma:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - meaning
   * - 0x00
     - SRC_WIDTH
     - 12:0
     - source columns a row: ``MiCols * 4`` of the plane, the upscaler's
       ``maxX + 1``; at least 8 in every plane that is used
   * - 0x04
     - DST_WIDTH
     - 12:0
     - upscaled plane width, ``PlaneEndX + 1``
   * - 0x08
     - PLANE_H
     - 12:0
     - plane height, ``PlaneEndY + 1``
   * - 0x0C
     - STEP
     - 14:0
     - ``stepX`` (8192 to 16384)
   * - 0x10
     - INIT_POS
     - 14:0
     - ``initialSubpelX``; 16384 without super-resolution
   * - 0x14
     - UNIT_SIZE
     - 3:0
     - log2 of the restoration unit size, 5 to 8
   * - 0x18
     - STRIPE
     - 6:0 HEIGHT, 14:8 OFFSET
     - stripe height and offset in rows
   * - 0x1C
     - TILE_COUNT
     - 2:0
     - number of interior tile-column edges, 0 to 7
   * - 0x20 + 4 i
     - TILE_EDGE i
     - 12:0
     - upscaled column of interior tile-column edge ``i`` (i = 0 to 6),
       increasing

At a tile-column edge ``e`` the phase stepper reloads its position with
``INIT_POS - 16384 + e * STEP`` instead of carrying its sum on, as the
reference decoder does for each tile column.

Commit
~~~~~~

- A COMMIT with none pending copies the staging registers into the shadow set
  in its data phase and sets STATUS.PENDING.
- A COMMIT while one is pending completes at once, leaves the shadow set and
  the pending request as they are, and sets IRQ_STATUS.REJECTED. Software can
  poll STATUS.PENDING and write again.
- The core takes the shadow set when it accepts a header with FRAME_FIRST
  while the request is pending. A COMMIT whose write completes at least 10 ns
  before that header is accepted applies to that frame; one that completes
  after it applies to the next FRAME_FIRST. In between, it applies to one of
  the two.
- PENDING clears once the request and its acknowledge have both returned low,
  within 25 ns after the core has taken the set.
- The configuration in use is kept until the next one is taken; before the
  first COMMIT it is undefined.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Empties the core: slices, tail passes, buffered pixels, parameters and
       output beats in flight are lost, and the error state is cleared.
       ``cdef_ready``, ``lrp_ready`` and ``dst_valid`` are low while
       ``rst_n`` is low and for the first two ``clk`` cycles after it rises.
       The configuration in use is kept, except that a set already taken
       for a FRAME_FIRST header that had not yet started goes into use. The
       register file is untouched; a pending COMMIT stays pending and is
       taken at the next FRAME_FIRST header. STATUS.CORE_RESET is set until the core's next status
       transfer. After ``rst_n`` the host restarts with a slice that has
       STRIPE_FIRST set.
   * - ``hresetn`` alone
     - Resets the staging registers, IRQ_STATUS, IRQ_ENABLE and the ``hclk``
       side of both crossings. The shadow set is not reset, so a core that
       takes it during or after ``hresetn`` gets either the old or the
       complete new configuration. After ``hresetn`` the register file sets
       PENDING and accepts no new commit until it has seen the core's
       acknowledge low. The core finishes its frame with the configuration it
       holds. While ``hresetn`` is low ``hreadyout`` is high and transfers
       have no effect; the first transfer after it rises is served normally.
       The status word that is in flight when ``hresetn`` rises is dropped,
       because after power-up it was never written. STATUS keeps its reset
       values until the next status transfer completes, a few ``hclk``
       cycles later, and an error that the core reported in the dropped word
       is lost.

While ``rst_n`` is low the register file serves AHB transfers as usual: reads
return the staging values, a COMMIT is accepted and stays pending, and,
because the status transfers go on, STATUS reads CORE_RESET 1 and BUSY 0 and
SLICE_COUNT reads 0 a few ``hclk`` cycles after ``rst_n`` falls. Both resets may be
asserted in any order and for any length of at least two cycles of their own
clock.

Throughput
----------

With ``dst_ready`` high and the inputs never empty, a full 2:1 slice of 64
luma rows and 128 restored columns takes at most 4,900 ``clk`` cycles from one
slice's last output beat to the next one's. A 4K 4:2:0 frame at 2:1 or 1:1
then takes at most 8.83 million cycles, which is 120 frames a second at
1.06 GHz. A pixel beat reaches the row buffers at most 12 cycles after
``cdef_`` accepts it, once it is upscaled.
