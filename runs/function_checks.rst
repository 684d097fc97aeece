Function checks
===============

The bench, coverage and mutants checks of ``signoff run signoff/srlr.toml``
were run on the RTL of commit 79f57cb (the register file drops the first
status word after ``hresetn``), checked out at 4168eb1, first with the bench
of that commit and then with the bench described below. All twelve bench runs
pass with both. The workload prints 4,659 cycles per 2:1 slice against the
goal of 4,900, and the twelve runs take 21.9 s of simulation together in the
bench check.

Bench additions
---------------

The core reset run now polls ``STATUS`` from just before each ``rst_n`` until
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

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - previous bench
     - this bench
     - bar
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 14 of 20
     - 14 of 20
   * - line coverage
     - 98.1%
     - 98.9%
     - 90%
   * - branch coverage
     - 96.5%
     - 97.8%
     - 90%

The points still not reached are the self-guided unit's pass queue and its
two pending context jobs, the error paths of the slice control and unit
sequencer listed before (a stray unit word during a drop, a unit table with
zero columns, a lower-row count mismatch, a third edge in one slice), the
header engine waiting for a busy unit table, and the input port's lower-row
beat counter reaching 63.

Survivors
---------

``STATUS.CORE_RESET`` stuck at 0 (``srlr_cfg_cdc.sv:172``) is now caught by
the core reset run. The other nine survive. None of them has a test yet, and
each is listed with what a test would need:

.. list-table::
   :header-rows: 1

   * - place
     - mutation
     - why no run catches it
   * - ``srlr_slice_ctrl.sv:783``
     - bit 1 of ``table_release`` stuck at 1
     - It acts only when the pass engine takes a dropped slice. An early
       release of a unit table shows only if a new slice refills that table
       within 20 cycles of the last launch of its previous slice, and the
       header engine's walk (one column a cycle) takes longer for any slice
       of more than a few columns. Not reached: it needs an aborted stripe
       followed back to back by slices whose last one is a few columns wide.
   * - ``srlr_in_port.sv:294``
     - ``busy[parity_after]`` stuck at 0 (the lower-row interlock)
     - The interlock binds only when the input runs two whole slices ahead
       of the pass engine. The one-row input FIFO allows that only for
       stripes of a few rows and a few beats a row, which no case has.
   * - ``srlr_sgr_box.sv:295``
     - an index bit of ``pix1`` inverted in ``centre_hist``
     - At a stripe's left edge it changes the centre pixels held for the
       columns left of column 0, which no restored pixel uses.
   * - ``srlr_slice_ctrl.sv:1047``
     - ``ctx_rvalid`` stuck at 1 for ``ctx_loaded``
     - The third context word would be skipped only if its read came four
       or more cycles after the second. A context writeback takes three
       cycles and a second one cannot follow without a gap, so the read is
       never that late.
   * - ``srlr_slice_ctrl.sv:589``
     - bit 2 of ``edge_index + 1`` inverted
     - It skips tile-column edges. An edge reloads the stepper with
       ``INIT_POS - 16384 + e * STEP``, which is the position that the
       stepper carries anyway, so a skipped edge changes no output. The new
       three-edge layout of ``yuv_9to8`` does not catch it either.
   * - ``srlr_slice_ctrl.sv:474``
     - ``edge_index[1]`` stuck at 1
     - As above: the first edges of a slice are skipped, with no effect on
       the outputs.
   * - ``srlr_sgr_box.sv:177``
     - ``ctx_tag2`` stuck at 1 in the context box sums
     - Not analysed. With it the tag-0 half of the context sums is never
       written, and every run still passes, so either that half is unused in
       the cases or the filter takes those sums from another path.
   * - ``srlr_slice_ctrl.sv:1231``
     - a constant bit of ``quiet_count`` inverted
     - The core counts 28 idle cycles instead of 30 before it takes a frame's
       first header and stops its clock. The pipeline has drained by then,
       so only the cycle in which ``lrp_ready`` takes that header moves.
   * - ``srlr_sgr_filter.sv:274``
     - ``queue_head[2]`` stuck at 0
     - The pass queue is never used. The pass engine starts a pass only after
       the previous pass's first event has reached the self-guided unit, so
       a pass start can wait in the queue only after an abort that falls
       between a pass's load and its first launch.

Before the constant-offset fix of commit 82ef7fc, the mutants check could not
start: every run failed on the RTL as Yosys reads it, because Verilator reads
the negative part-select bases that Yosys writes back as zero.
