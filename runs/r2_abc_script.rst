R2: ABC script
==============

R1 missed by 222 ps before placement, on long carry chains in the self-guided
filter. A newer RTL (again read with ``--allow-use-before-declare``) was
synthesized twice, once with the platform's speed script for ABC and once
with its area script, which maps for delay (``map -B 0.9``) and then buffers
and sizes. Everything else was the same.

.. list-table::
   :header-rows: 1

   * - script
     - cells
     - area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - run time
   * - speed
     - 173,157
     - 21,995.8
     - 12.7%
     - -166.2
     - -106,795
     - 16 min
   * - area
     - 164,987
     - 20,807.5
     - 13.4%
     - -27.4
     - -38.3
     - 7.5 min

WNS and TNS are from OpenSTA on the netlist at the slow corner with the
functional constraints, ideal clocks and no wires. With the area script the
worst path moved out of the self-guided filter to the output port's credit
counter::

    u_out_port.credits[7]$_SDFF_PN0_/D   897.21   924.62   -27.41 (VIOLATED)

The area script is better on every count here, so ``flow/synth.tcl`` uses it.
The flops are the same in both runs (21,327).

Not checked: the two netlists were not compared for equivalence, and the
difference after placement is not measured.
