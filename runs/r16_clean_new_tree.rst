R16: first clean run of the new clock tree and wire RC
======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit c404299: the clock tree of R12, the fitted wire RC of R13, a hold margin of 16 ps and a setup margin of 5 ps at global route. It built every stage to GDS in 84 minutes and stopped at the hand-off views, so the sign-off command did not run::

    Error: views.tcl, 106 net net13189 has a router patch on M7, which this abstract can't place
    make: *** [Makefile:162: build/calpe_mpt/views/calpe_mpt_slow.lib] Error 1

Three things came out of it.

Hold after legalization. At global route the hold repair reached its margin and then lost most of it when the 1,941 hold buffers were legalized and their nets routed again::

    final |       0 |    1941 |            0 |    +0.8% |  16.000 |   0.000 | ...
    stage 5_global  setup_wns_ps -3.0  hold_wns_ps 4.5  cells 75853

The worst endpoint was a scan input behind an interpolator clock gate. Fix: the routing stage repairs setup and hold a second time on the new guides (R17).

The ECO stage on a real repair. The extracted wires left 21 setup endpoints below zero (worst −4.9 ps, total −14.7 ps), with hold at +7.1 ps. The ECO stage of this commit repaired them by resizing 28 cells (25 of them to a faster Vt), took the wires off 13 nets and routed the block again. The router converged in 21 minutes with no violation and no pin without access::

    [INFO RSZ-0094] Found 21 endpoints with setup violations.
    final |       0 |      28 |        0 |      0 |     0 |    +0.0% |    9.660 | ...
    ECO: wires taken off 13 nets
    [INFO DRT-0199]   Number of violations = 0.

This stage did not extract the result again; the final stage's extraction fed the views. The ECO stage of R17 extracts after its reroute and fails on a miss.

Router patches on M7. The abstract LEF is written from the database, whose wire path iterator skips the router's patches, and the script stopped on the two that this routing put on M7 rather than leave them out. Fix: flow/views.tcl reads the patches from the final DEF and holds their count to the wire decoder's (commit 6ecd638); on this database it then found both and the abstract check passed::

    views: 2 router patches on M7
    CHECK lef_abstract PASS

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - R15 (R11's flow)
     - R16
   * - cells after the clock tree
     - 74,850
     - 73,791
   * - cells after global-route repair
     - 79,426
     - 75,853
   * - setup / hold at global route (ps)
     - −16.0 / +15.3
     - −3.0 / +4.5
   * - setup / hold on the extracted wires before the ECO (ps)
     - +13.5 / +7.4
     - −4.9 / +7.1
