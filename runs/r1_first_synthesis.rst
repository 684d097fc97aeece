R1: first synthesis of the full RTL
===================================

The first RTL that elaborated as a whole was synthesized at the slow corner
with LVT, RVT and SLVT cells and the platform's speed script for ABC. One
declaration in ``srlr_slice_ctrl.sv`` was still used before it was declared,
so this run read the RTL with slang's ``--allow-use-before-declare``. The
option is not in ``flow/synth.tcl``, and the run is to be repeated with
``make synth`` once the RTL elaborates without it.

Cell counts (``cell_counts.txt`` of the synthesis stage):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - logic
     - 119,032
     - 13,648.8
   * - flops
     - 20,307
     - 5,921.5
   * - clock gates
     - 3
     - 0.8
   * - buffers and inverters
     - 26,789
     - 1,506.9
   * - ties
     - 2
     - 0.1
   * - standard cells
     - 166,133
     - 21,078.1
   * - memories
     - 10
     - 2,902.6

The design is 3.3 times the 50,000 cells that the plan assumed. Half of the
flops (10,324) are in ``u_sgr_filter``, and 1,850 in ``u_out_port``, whose
output FIFO is built from flops. The specification's ceiling of 100,000 cells
allows 150,000 logic cells in the netlist, and this run has 139,342 (logic,
flops and clock gates).

The outline follows from the area (``outline.txt`` of the floorplan stage)::

    cell_area_um2 21078.1
    macro_area_um2 2902.6
    l_area_target_um2 44408.6
    width_um 298.188
    height_um 198.720
    l_area_um2 44441.9
    utilization_synth 0.5396

Timing before placement, with ideal clocks and no wires, already missed by
222 ps (TNS -202.7 ns). Every one of the worst paths ends in
``u_sgr_filter``, for example::

    Startpoint: u_sgr_filter.u_box.ctx_sq[142]$_DFFE_PP_
    Endpoint: u_sgr_filter.u_box.ctx_vsq[2][113]$_DFFE_PP_
    ...
    -222.4   slack (VIOLATED)

The window-advance loop had 110 ps of slack at this point.

Synthesis took 16 minutes, 12 of them in ABC. R2 looked at the ABC script.
