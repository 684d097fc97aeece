Power of srlr_top from the final database /work/main/build/srlr/final/final.odb
(sha256 a90ce98020aef12b), in the functional mode with clk at 0.943 ns and hclk at 2.5 ns,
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
     - 123
     - 129
     - 149
     - 44
     - 43.6
     - 51.2
   * - Clock network
     - 24.2
     - 26.6
     - 36.8
     - 11.8
     - 12.1
     - 16.8
   * - Self-guided unit (u_sgr_filter)
     - 22.9
     - 25.1
     - 29.2
     - 0.63
     - 0.301
     - 0.282
   * - Memories (estimate)
     - 67
     - 67
     - 67
     - 20.1
     - 20.1
     - 20.1
   * - Leakage
     - 4.23
     - 1.72
     - 1.56
     - 5.08
     - 1.84
     - 1.63
   * - Pins with simulated activity
     - 97.8%
     - 97.8%
     - 97.8%
     - 22.5%
     - 22.5%
     - 22.5%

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
