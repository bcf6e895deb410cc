R11: full sign-off passes
=========================

The whole flow from placement at commit 627b741, in which the flow leaves ``test_mode`` free as well as ``scan_en``, on the frozen netlist and outline. Placement WNS −7.1 ps, clock tree +1.2 ps with no slew or capacitance violation (15 before, R10), routing with no router marker, and the ECO stage found nothing to repair on the extracted wires (setup +13.5 ps, hold +7.4 ps). Then ``signoff run signoff/calpe_mpt.toml --record`` in 13 minutes at eight jobs::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS calpe_mpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: img/final.png

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's unless marked)
     - R10
     - R11
   * - setup slack, SS (ps)
     - +11.0
     - +13.5
   * - hold slack, FF (ps)
     - +9.8
     - +7.4
   * - shift mode setup slack, SS (ps)
     - 
     - +305.6
   * - signal slew over the limit
     - 15 pins
     - none
   * - clock slew at TT, worst (ps)
     - 37.5
     - 37.9
   * - static IR drop
     - 1.38%
     - 1.25% (8.75 mV)
   * - power in the workload (mW)
     - 66.6
     - 66.6
   * - placed cells / cell area (um²)
     - 79,529 / 9,939
     - 79,426 / 9,936
   * - utilization after routing
     - 56.1%
     - 56.1%
   * - SLVT share (checks/vt_mix.tcl)
     - 1.24%
     - 2.01%
   * - sum / steering port registers from the mean arrival, SS (checks/clock_skew.tcl)
     - 18.9 / 11.1 ps
     - 16.4 / 8.1 ps

The own checks passed on this database: floorplan targets, scan shift through the nine chains, the four-state reset simulation, the Vt mix and the port-register skew. The record check compared nothing in this run, since it wrote runs/signoff.csv. Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates. ``make signoff`` from a clean checkout was not run end to end as one command; this run's stages were started one by one from the committed scripts.
