R14: ECO round on a raised hold target
======================================

The ECO stage on a copy of the routed database of R11, with ``ECO_HOLD_TARGET_PS=17`` and four threads. The first run used flow/eco.tcl of commit bad9613, the second the same script with a second pass of repair (below), on top of commit 17d5acd. The second pass is not part of the committed flow: adding it would change the ECO stage of the release run R17, so it stays for a later release. R11 meets timing on its extracted wires (setup +13.5 ps at SS, hold +7.4 ps at FF, above the stage's default hold target of 6 ps), so the stage would pass it through unchanged. This round repaired hold to a raised target of 17 ps on that clean database, to drive a real repair, reroute and extraction through the stage. It does not stand for a fix of any miss, and its database is not used further.

The target was chosen from the hold slack of the 14,497 endpoints on the R11 extraction: 45 lie below 15 ps, 121 below 17 ps and 207 below 18 ps. The SPEF was extracted again from the copied database with flow/extract.tcl, because the copy of ``5_route.spef`` beside the reference database comes from an earlier route (76,513 nets against the database's 80,240).

The stage
---------

- Timing on the extracted wires at both corners, reported as ``5_eco_before``.
- Two passes of ``repair_timing`` (setup margin 5 ps, hold margin the larger of 5 ps and the target). Every cell that a pass left alone is LOCKED around ``detailed_placement`` and PLACED again after it, so that only new and resized cells move.
- Wires taken off every net whose pins changed or whose cells are new, resized or moved, then ``global_route -end_incremental``.
- Detailed routing in rounds, each in a session of its own. A round that stops on DRT-1231 or ends with router violations takes the wires off the nets named in the log or in the DRC report and hands the database to the next round. After three rounds, or when a round finds no wire left to take off, the stage stops with an error.
- flow/extract.tcl on the routed database (``EXTRACT_STAGE=5_eco_routed``), timing on the new SPEF reported as ``5_eco``. The stage fails on a negative slack there, and only then renames the result to ``5_eco.odb`` and ``5_eco.spef``.

First run and the legalization error
------------------------------------

The first run had a single pass of repair. It inserted 120 hold buffers (BUFx2, RVT) for the 121 endpoints below 17 ps, routed clean and read hold +12.3 ps on the new extraction, 4.7 ps short of the target, with 9 endpoints below 17 ps::

    ECO: setup 13.5 -> 13.6 ps, hold 7.4 -> 12.3 ps (hold target 17 ps)

The worst endpoint, ``u_front.u_quad3.u_interp.partial_high[0][4]`` (D), was at +31.5 ps before and not a repair target. Its launching flop also drives a scan input 24 um away, which the repair put behind a new buffer. That cut the flop's output net from 7.8 to 1.8 fF and sped up the side path to this endpoint. The repair saw +18.6 ps there, from a buffer 12 um from the driver. Legalization then moved the buffer 10.3 um toward the driver, against locked neighbours, and the resizer kept its wire estimate for the old position (1.9 fF where the routed net has 0.4 fF). Neither a second ``repair_timing`` nor ``estimate_parasitics`` on the whole design mends this, since the latter also replaces the extracted parasitics of every untouched net.

Fix: after the first legalization, the pins of every new and resized cell are connected again, which drops their nets' parasitics, and a second pass estimates them at the legal positions and repairs what the moves cost. On this design the second pass added 11 buffers (max displacement 0.6 um), among them one in front of the side path above (+22.8 ps in the repair's view).

Second run
----------

::

    [INFO RSZ-0046] Found 121 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 120 hold buffers.
    [INFO RSZ-0046] Found 55 endpoints with hold violations.
    ECO: 131 cells added, 0 resized or moved, 0 removed
    ECO: 122 routed nets lose their wires, 131 new nets
    [INFO DRT-0199]   Number of violations = 314.
    [INFO DRT-0199]   Number of violations = 132.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: round 1 ended with 0 router violations
    ECO: setup 13.5 -> 13.6 ps, hold 7.4 -> 16.7 ps (hold target 17 ps)

The count of 55 in the second pass is taken before the dropped nets are estimated again (−5.4 ps in that view). The 11 buffers that the pass inserted are counted from the database. The router converged in four iterations of the first round, and DRT-1231 did not appear in either run. ``check_antennas`` found no violation, and the electrical report on the new extraction is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 routed
     - first run
     - second run
   * - setup WNS, SS (ps)
     - +13.5
     - +13.6
     - +13.6
   * - hold WNS, FF (ps)
     - +7.4
     - +12.3
     - +16.7
   * - endpoints below 17 ps hold
     - 121
     - 9
     - 6
   * - cells / cell area (um²)
     - 79,426 / 9,935.7
     - 79,546 / 9,944.4
     - 79,557 / 9,945.2
   * - hold buffers added
     -
     - 120
     - 131
   * - routed nets rerouted / new nets
     -
     - 120 / 120
     - 122 / 131
   * - router violations after iterations 0, 1, 2, 3
     -
     - 288, 131, 126, 0
     - 314, 132, 125, 0
   * - stage run time (four threads)
     -
     - 39 min 33 s
     - 42 min 1 s
   * - detailed route (pin access)
     -
     - 32 min 41 s (4 min 14 s)
     - 35 min 19 s (3 min 55 s)
   * - router's peak memory
     -
     - 23.9 GB
     - 23.8 GB

The router's session holds the peak. The stage's own session stays at about 3 GB while it waits for the rounds. Slacks are from the stage's reports (``build/h3/reports/5_eco_summary.txt``), not from sign-off.

Not checked
-----------

- The retry path of the routing rounds (DRT-1231, or violations left after the last iteration) did not run on the router in this round. It was run once each with a stand-in ``detailed_route`` that printed the DRT-1231 line, that wrote a DRC report with two markers, and that failed with another error. The first two handed the next round a database with those nets unrouted, and the third stopped the stage.
- The timing check at the end of the stage was seen to fail on a database that still had its 240 changed nets unrouted (hold −5.3 ps on the extraction).
- Repair is not exactly repeatable. Single-pass trials on the same input inserted 119 and 120 buffers.
- Sign-off, the final stage and the own checks were not run on this database. Two earlier starts of this round were ended by SIGTERM during detailed routing, while other runs shared the machine, and left no result.
