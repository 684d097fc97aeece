Function checks
===============

The bench, coverage and mutants checks of ``signoff run signoff/srlr.toml``
were run together on commit 7937f35, as the test command runs them. All
twelve bench runs pass, and the workload prints 4,659 cycles per 2:1 slice
against the goal of 4,900.

Coverage is 98.1% of lines and 96.5% of branches. The points not reached:

- tile-column edge registers 2 to 6 are never written or read, and the AHB
  slave never sees ``hready`` low;
- the self-guided unit's pass queue never fills, and two pending context
  jobs never meet;
- several error paths of the slice control (a stray unit word during a drop,
  a unit table with zero columns, a third tile-column edge in one slice, a
  lower-row count mismatch) and of the unit sequencer;
- the input port's lower-row beat counter never reaches 63.

Mutants: 26 of 30 drawn over all modules and 14 of 20 drawn in control logic
were caught, which meets both bars (85% and 70%). Each survivor needs a better
test, and none has one yet:

.. list-table::
   :header-rows: 1

   * - place
     - mutation
   * - ``srlr_slice_ctrl.sv:783``
     - bit 1 of ``table_release`` stuck at 1
   * - ``srlr_in_port.sv:294``
     - ``busy[parity_after]`` stuck at 0 (the lower-row interlock; only the
       unit test reaches it)
   * - ``srlr_cfg_cdc.sv:166``
     - ``core_reset`` stuck at 0 (STATUS.CORE_RESET is not checked by the
       bench)
   * - ``srlr_sgr_box.sv:295``
     - an index bit of ``pix1`` inverted in ``centre_hist``
   * - ``srlr_slice_ctrl.sv:1047``
     - ``ctx_rvalid`` stuck at 1
   * - ``srlr_slice_ctrl.sv:589``
     - bit 2 of ``edge_index + 1`` inverted (a third tile-column edge)
   * - ``srlr_sgr_box.sv:177``
     - ``ctx_tag2`` stuck at 1 in the context box sums
   * - ``srlr_slice_ctrl.sv:1231``
     - a constant bit of ``quiet_count`` inverted
   * - ``srlr_sgr_filter.sv:274``
     - ``queue_head[2]`` stuck at 0 (the pass queue never holds five)
   * - ``srlr_slice_ctrl.sv:474``
     - ``edge_index[1]`` stuck at 1

Before the constant-offset fix of commit 82ef7fc, the mutants check could not
start: every run failed on the RTL as Yosys reads it, because Verilator reads
the negative part-select bases that Yosys writes back as zero.
