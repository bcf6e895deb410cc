R31: release 2.0, make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of commit 7cccfe6, with an empty build folder, as one command, with nothing else heavy on the machine for most of it. It took 139 minutes::

    spares: 28 groups, 448 cells, 52.7 um2, revision 0x02
    ECO: pass 1 reads setup 5.1 ps, hold 2.7 ps (2.7 ps with both corners), 0 slew or capacitance misses on 5_route.spef (hold target 6 ps)
    ECO: pass 1: the second repair stopped: RSZ-0074
    ECO: pass 1: 1 cells added, 0 resized or moved, 0 removed
    ECO: round 1 stopped on 1 pins without access point
    ECO: pass 1 routed clean in round 2
    ECO: setup 5.1 -> 5.3 ps, hold 2.7 -> 7.2 ps after one pass
    PASS  faults       6 of 6 items passed, 62 s
    SIGNOFF PASS calpe_mpt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    CHECK lef_abstract PASS
    CHECK lef_frozen PASS
    CHECK floorplan PASS
    CHECK spares PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS
    CHECK hold_buffers PASS

Through detailed route the build equals R29 and R30. The ECO stage met R30's stop in its second repair, reported it and went on as commit 7cccfe6 has it: one hold buffer on the ``fft2_last`` path, two nets routed again in two rounds, and the next pass read hold 7.2 ps and setup 5.3 ps on the extracted wires. ``lock`` reads N/A in a clone away from the locked folder, and ``rebuilt`` has no entries at this commit, since release 1.1's views cannot repeat from the new netlist.

.. image:: img/r31_spares.png

The picture shows the final cells without wires, with the 28 spare groups in green and the 16 revision cells (near x = 165 um, y = 128 um, beside the register block) in yellow. runs/img/r31_release_2_0.png shows the routed layout.

Spare groups and revision cells
-------------------------------

checks/spares.tcl on the final database:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Places (x of the first cell, y of the lower row, um)
   * - ``west``
     - 4
     - x 3.3 at y 18.9, 54.8, 91.0, 126.9
   * - ``gap1`` to ``gap4``
     - 1 each
     - (15.7, 51.8), (56.5, 93.7), (75.2, 51.8), (116.0, 93.7)
   * - ``ch1``, ``ch2``
     - 4 each
     - x 36.1 and 95.6 at y 18.9, 54.8, 91.0, 126.9
   * - ``east``
     - 12
     - x 141.8, 176.5, 211.3 at y 18.9, 54.8, 91.0, 126.9

These are the places that flow/spares.tcl gave the groups, and detailed placement legalized each group's cells around them. In all 28 complete groups hold 448 cells and 52.66 um², 0.56% of the cell area. The worst reach, from a placed cell to the centre of its nearest group, is 25.06 um (``_068379_`` to ``spare_east_r1c1``), and no cell is beyond 30 um. Every spare input is tied to its group's ties, no spare output is loaded, and the 56 spare flops are clocked from ``clk``'s tree and stand in the traced order file. The revision cells encode 0x02, and each bit's two cells stand at most 0.70 um apart (bit 0, at (160.7, 127.2) and (161.4, 127.2) um). All 16 stand between x = 160.7 and 170.4 um and y = 127.2 and 128.8 um.

Before and after
----------------

Sign-off's figures unless marked. R25's column is release 1.1's level of R28, which rebuilt R25 byte for byte, and R28's column is release 1.2's level.

.. list-table::
   :header-rows: 1

   * - Figure
     - R25 (release 1.1)
     - R28 (release 1.2)
     - R31 (release 2.0)
   * - setup slack at SS, functional (ps)
     - +8.6
     - +9.1
     - +5.3
   * - hold slack at FF, functional (ps)
     - +7.8
     - +7.7
     - +7.2
   * - setup slack at SS, shift (ps)
     - +142.6
     - +139.8
     - +320.9
   * - synthesized cells
     - 66,346
     - 65,786
     - 66,336
   * - placed cells
     - 71,435
     - 71,441
     - 71,747
   * - cell area (um²)
     - 9,357.2
     - 9,357.9
     - 9,397.2
   * - utilization after routing (%)
     - 54.32
     - 54.32
     - 54.44
   * - power in the workload, TT (mW)
     - 65.89
     - 65.89
     - 65.89
   * - clock network power (mW)
     - 4.22
     - 4.22
     - 4.15
   * - leakage power (mW)
     - 1.127
     - 1.127
     - 1.122
   * - wire length (um)
     - 318,892
     - 319,187
     - 320,489
   * - skew in clk at SS, sign-off (ps)
     - 36.3
     - 36.1
     - 36.3
   * - mean insertion of clk, SS / FF (ps)
     - 270.4 / 168.5
     - 270.4 / 168.5
     - 269.3 / 166.3
   * - hold buffers (checks/hold_buffers.tcl)
     - 1,572
     - 1,572
     - 1,426
   * - on scan inputs / SRAM inputs / other data / ports
     - 91 / 1,052 / 429 / 0
     - 91 / 1,052 / 429 / 0
     - 78 / 1,028 / 320 / 0
   * - SLVT share of cells (%)
     - 2.60
     - 2.60
     - 2.07
   * - IR drop on VDD (%)
     - 1.24
     - 1.24
     - 1.33

Setup at SS fell by 3.3 ps against R25 and hold at FF by 0.6 ps, both within the goals. The area is 40.0 um² larger, of which the spares are 52.7 um², and the power is the same to 0.01 mW. Clock power fell by 0.07 mW although the tree drives 56 more flops. Hold repair placed 146 fewer hold buffers, and the SLVT share fell from 2.60% to 2.07%. The own check reads 41.8 ps of skew in ``clk`` at SS on estimated parasitics (R25: 30.6 ps), while sign-off reads 36.3 ps, as in R25. Shift mode's setup at SS reads +320.9 ps against R25's +142.6 ps, which was the ``rst_n`` bound. We did not look into why that bound moved.

Read-back of the views
----------------------

``flow/readback.tcl`` read release 2.0's abstract and each Liberty model under a netlist with two copies, one session a corner, as R28 did. Both sessions linked 2 copies with 0 signal pins unconnected and wrote no warning. With the SoC's port registers at the middle of each model's insertion (253.3 ps for ``clk`` at SS, 157.5 ps at FF), the tightest slacks against the port budgets are +176.8 ps of setup at SS (steering) and +25.1 ps of hold at FF (AHB inputs). At zero latency the steering outputs miss setup by 76.6 ps at SS and the FFT inputs miss hold by 174.5 ps at SS, so the SoC's tree must allow for the insertion that the models carry, as for release 1.2.

Release run
-----------

Commit 15a39bc adds R31's views with their ``[[rebuilt]]`` entries and R31's figures in runs/signoff.csv. ``make signoff SIGNOFF_ARGS=--release THREADS=8`` at that commit, on R31's build folder, rebuilt nothing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 31 passed; not applicable: frozen, antenna, levels
    CHECK lef_abstract PASS
    CHECK lef_frozen PASS
    CHECK floorplan PASS
    CHECK spares PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS
    CHECK hold_buffers PASS

It took 22 minutes.

CI on a clean clone of 15a39bc passed in 11 min 59 s (THREADS=4, empty HOME), beside the release run.

Not run
-------

DRC ran on sign-off's own draw of 72 windows only, with no further seeds. No top-level route, flat timing of two copies or timing model of shift mode was run. No metal-only change was tried on the spares, so the used-spares list of checks/spares.tcl has only been seen on the scratch databases of its README row.
