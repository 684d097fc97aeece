R3: synthesis from the Makefile and the outline
===============================================

Once the RTL elaborated as written, ``make synth`` ran with the area script
for ABC (R2) and ``make floorplan`` sized the outline from its area. This is
the netlist and the floorplan that the placement runs start from. The RTL is
still changing, so the outline will move with it until RTL freeze.

``build/srlr/synth/cell_counts.txt``::

    kind                        cells   area_um2
    logic                      114747    13039.9
    flops                       21263     6200.3
    clock gates                     3        0.8
    buffers and inverters       29197     1540.7
    ties                            2        0.1
    macros                         10     2902.6
    standard cells             165212    20781.8
    vt L                        23598      14.3%
    vt R                       117947      71.4%
    vt SL                       23667      14.3%

``build/srlr/floorplan/outline.txt``::

    cell_area_um2 20781.8
    macro_area_um2 2902.6
    target_utilization 0.54
    l_area_target_um2 43860.0
    width_um 296.460
    height_um 197.640
    l_area_um2 43944.3
    utilization_synth 0.5390

The scan swap then replaced all 21,263 flops with SDFHx1, and the stitch made
16 chains of 1,280 to 1,282 flops on ``clk`` and one of 774 on ``hclk``.
``scripts/check_floorplan.py`` walked every chain from ``scan_in`` to
``scan_out``. With taps, ties and scan flops, placement starts at 57.8% of
the L.

Synthesis took 5.3 minutes and the floorplan stage (six sessions) 1.5
minutes.

The earlier outlines, 298.188 x 198.720 um (R1) and 296.568 x 197.640 um
(R2's netlist, with a rounding error in W that ``flow/floorplan.tcl`` no
longer makes), are superseded.
