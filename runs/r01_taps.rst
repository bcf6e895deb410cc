R01: trial syntheses and the choice of TAPS
============================================

Three syntheses of the whole design with flow/synth.tcl (LVT only, no scan, SS corner), at commit d884a51 with ``TAPS`` set from the environment. The counts include the buffers and inverters that ABC leaves, which the placement stage removes.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Flip-flops
     - Area with SRAMs (um²)
   * - 4
     - 80,564
     - 8,409
     - 18,235
   * - 3
     - 75,286
     - 7,882
     - 17,647
   * - 2
     - 66,152
     - 7,022
     - 16,475

Lines from the TAPS 4 report (build/calpe_mpt/reports/synth_stat.txt)::

    80564 1.82E+04 cells
    14166 2.27E+03   XOR2x2_ASAP7_75t_L
    10205  446.367   INVx1_ASAP7_75t_L
     8405 2.45E+03   DFFHQNx1_ASAP7_75t_L

The plan expected about 44,000 cells at ``TAPS`` = 4 and 4,000 more per tap. The interpolators cost about 5,300 cells a tap, and the arithmetic of the beamformer and correlator is twice its estimate. ``TAPS`` = 2 comes nearest the planned 50,000 cells, so the RTL, the model and the cases moved to ``TAPS`` = 2 (commit 19c8e66). The bench passes there with a steering latency of 1,074 cycles.

Not checked: timing of the TAPS 3 and 4 netlists was not placed.
