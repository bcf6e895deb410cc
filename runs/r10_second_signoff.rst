R10: second full sign-off run
=============================

The flow of commit 077120b (each SRAM on its own clock buffer, 25% slew and 20 ps hold margin on global wires) from the R08 placement: clock tree, routing with no router marker, and the ECO stage, which found nothing to repair on the extracted wires (setup +11.0 ps, hold +9.8 ps). Then ``signoff run signoff/calpe_mpt.toml --record`` in 14 minutes at eight jobs.

.. image:: img/final.png

Hold and clock slew now pass. The rows for them and for the record were left in signoff/pending, which sign-off reports as failures, and are removed. One real miss is left::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 15 pins over; worst _109756_/A2 0.3784 ns (at most 0.32)

The inverter that drives these 15 pins takes its input from an AND gate with ``test_mode``::

    AND2x2_ASAP7_75t_L _108901_ (.A(net15110), .B(test_mode), .Y(_052500_));
    INVx1_ASAP7_75t_L _109751_ (.A(_052500_), .Y(_053184_));

The flow timed the functional SDC with ``test_mode`` held at 0, so its timer took the net as a constant, reported no slew on it and repair left it alone. Sign-off reports it in both modes. Fix: the flow now leaves ``test_mode`` free as it already did ``scan_en``; sign-off still holds both by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - R09
     - R10
   * - setup slack, SS (ps)
     - +10.4
     - +11.0
   * - hold slack, FF (ps)
     - −0.35
     - +9.8
   * - clock slew at TT, worst (ps)
     - 83.1 (20 pins over 60)
     - 37.5
   * - signal slew at SS over 320 ps
     - 15 pins
     - 15 pins (the same net)
   * - power (mW) / static IR drop
     - 66.2 / 1.32%
     - 66.6 / 1.38%
   * - placed cells / cell area (um²)
     - 75,699 / 9,658
     - 79,529 / 9,939
   * - utilization after routing
     - 55.2%
     - 56.1%
   * - SLVT share
     - 1.44%
     - 1.24%

The hold margin of 20 ps cost 4,315 buffers on global wires, where 8 ps had cost 35. The project's own checks passed on this database: floorplan targets (no signal shape in the M7 reserve), scan shift through all nine chains, the four-state reset simulation, the Vt mix and the port-register skew (sum registers within 18.9 ps and steering registers within 11.1 ps of the mean at SS).
