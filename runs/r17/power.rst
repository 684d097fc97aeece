Power of srlr_top from the final database /work/r17/build/srlr/final/final.odb
(sha256 e67edd8b5529e994), in the functional mode with clk at 0.943 ns and hclk at 2.5 ns,
its extracted parasitics, and OpenSTA's report_power. Corners: SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C).

.. list-table:: Power in mW
   :header-rows: 1

   * - Figure
     - SS workload
     - TT workload
     - FF workload
     - SS idle
     - TT idle
     - FF idle
   * - Total (estimate)
     - 122
     - 128
     - 148
     - 42.1
     - 41.7
     - 48.6
   * - Clock network
     - 23.5
     - 25.7
     - 35.6
     - 10.1
     - 10.4
     - 14.5
   * - Self-guided unit (u_sgr_filter)
     - 22.8
     - 25
     - 29.1
     - 0.627
     - 0.299
     - 0.281
   * - Memories (estimate)
     - 67
     - 67
     - 67
     - 20.1
     - 20.1
     - 20.1
   * - Leakage
     - 4.14
     - 1.71
     - 1.55
     - 5.01
     - 1.82
     - 1.62
   * - Pins with simulated activity
     - 97.9%
     - 97.9%
     - 97.9%
     - 22.6%
     - 22.6%
     - 22.6%

The workload is the bench's workload run on the final netlist, as the sign-off's power check simulates it.
Idle is the final netlist after reset, with the workload's first frame configured and committed and no
slice data, over 1886 ns with both clocks running. That simulation keeps the netlist's named nets and
the pins of the cells that it does not flatten (registers, clock gates, memories), and OpenSTA propagates the
other pins' activity from those. Apart from the clocks, only the status word's handshake between the two
clock domains toggles at idle. The memories have typical-only models, so their
figures, and the totals that hold them, are estimates at every corner. Memories and totals include the limits'
allowance for each memory instance (1 x 2.5 mW for fakeram_256x64, 2 x 1.5 mW for fakeregfile_128x64, 7 x 1.5 mW for fakeregfile_64x64, 16 mW in all),
at idle as well. The clock network is OpenSTA's clock group: the tree's buffers and inverters and the clock
gates. The clock pins of registers and memories count with their cells. The self-guided unit includes its two
register files but not their allowance.
