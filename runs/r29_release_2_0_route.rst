R29: release 2.0 RTL with spare cells, built through detailed route
===================================================================

A build of the working tree that became commit de79f1d, stage by stage with ``make`` at eight threads in one build folder, through ``make route``. It tried the new RTL (ECO 1 rolled in, ``mpt_revision`` behind ``ID[7:0]``), the fixed outline of release 1.1 and the 28 spare groups that flow/spares.tcl creates after global placement, before the clean build R30 was started. It did not run the ECO stage, the final stage or sign-off, because a second detailed route beside R30's would not fit the machine's memory (each takes about 24 GB)::

    starting utilization 52.0% (scan-replaced cells 8747.5 um2, SRAMs 8426.9 um2)
    spares: 28 groups, 448 cells, 52.7 um2, revision 0x02
    clk chains: 872 to 872 flops
    [INFO DRT-0199]   Number of violations = 0.

The netlist maps to 66,336 cells against release 1.1's 66,346, and its scan-replaced area is 5.6 um² larger, which at the frozen core gives the same 52.0% starting utilization. The spare groups sit in four rows in the west strip and in each channel, one in the gap between the two SRAMs of each column, and in a grid of four rows by three columns east of the band. On the placed database each revision cell's unloaded twin stands within 0.7 um of its driver (cell origins).

.. image:: img/r29_spares_routed.png

The picture shows the routed cells without wires, with the spare groups in green and the revision cells (north-east of the band, near the register block) in yellow.

Before and after
----------------

The stages' own reports (estimated parasitics), against the same stages of release 1.1's build, which R28 rebuilt byte-equal to R25.

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Release 1.1 (R28's build)
     - R29
   * - placement: setup WNS / TNS, hold WNS (ps)
     - -5.0 / -17.8, +11.4
     - -2.4 / -3.2, +11.2
   * - placement: cells, area (um²)
     - 68,757, 9,061.9
     - 69,337, 9,132.4
   * - clock tree: setup WNS, hold WNS (ps)
     - +1.3, +8.6
     - +0.9, +9.0
   * - clock tree: cells, area (um²)
     - 71,048, 9,312.3
     - 71,471, 9,367.5
   * - global route after the first repair: setup WNS / TNS, hold WNS (ps)
     - -3.5 / -19.6, +2.5
     - -1.2 / -2.2, +11.3
   * - global route: setup WNS, hold WNS (ps)
     - +4.5, +12.0
     - +3.4, +12.0
   * - global route: cells, area (um²)
     - 71,434, 9,356.9
     - 71,746, 9,397.1
   * - detailed route violations
     - 0
     - 0

The spares add 52.7 um² and 448 cells, and the area rises by 40.2 um² at global route, so repair placed slightly fewer cells than before. Timing moved by about 1 ps at each stage.

Checks on the tree-stage database
---------------------------------

A scratch configuration that points sign-off's files at the tree-stage database (build/tmp/cts.toml, not committed) ran ``--only equiv,rtl,structure,crossings``: all four passed, so the spare flops and unloaded spare outputs need no entry in the configuration. ``checks/scan_shift.sh`` on the tree-stage database with its traced order file passed on all nine chains, with the 56 spare flops among the 6,976 of the compute chains. ``checks/spares.tcl`` passed on it with 28 complete groups, a worst reach of 25.06 um and version 0x02.
