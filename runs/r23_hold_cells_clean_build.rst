R23: delay cells for hold, clean build
======================================

R21 left 3,644 hold buffers after routing, 2,809 of them on the SRAM inputs, and R22 showed that clocking the SRAMs earlier cost the registers' skew. The cause of the count is the buffer that hold repair picks. The platform's ``*xp*`` rule bars the kit's delay cells HB1xp67 to HB4xp67, so repair used BUFx2, which gives about 16 ps at FF. HB4xp67 gives about 37 ps for 1.4 times BUFx2's area (the kit's RVT Liberty at FF, mid-table). Hold repair alone now may use them (``repair_hold`` in flow/setup.tcl, used by the tree, routing and ECO stages). Every other step keeps the platform's rule.

Tree-stage trial
----------------

The tree stage was run at 4 threads on the placement of a clean build of commit 55040ba, which came out byte-equal to R21's at the tree stage (73,103 cells, 9,421.7 um²) and was stopped there. With the delay cells free::

    [INFO RSZ-0046] Found 973 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1387 hold buffers.      (R21's flow: 3442)

Every one was HB4xp67_ASAP7_75t_R. Setup (+1.3 ps) and hold (+8.6 ps) at the tree stage were as in R21, with 2,055 fewer cells and 109.4 um² less area. The same stage at 8 threads in the build below gave a byte-equal database.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit a54b483 with an empty build folder, as one command, took 83 minutes. Synthesis and placement came out byte-equal to the stopped build above. The ECO stage found nothing to repair::

    ECO: pass 1 reads setup 8.3 ps, hold 7.8 ps (7.8 ps with both corners) on 5_route.spef (hold target 6 ps)
    ECO: nothing to repair

Sign-off failed on one check, with every goal met and every own check passing::

    FAIL  electrical   9 of 13 items passed, 267 s
            fail slew/func/SS: 12 pins over; worst _119384_/A 0.3234 ns (at most 0.32), _119385_/A2 0.3233 ns (at most 0.32)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL calpe_mpt (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 12 pins are loads of one net, ``net12807``, which a BUFx6f from placement repair drives over about 25 um to 61 loads. Global route had no slew miss with its 25% margin, and the extracted wires read up to 3.4 ps over the 320 ps limit. The ECO stage's own report of the extracted design listed the same 12 pins, but the stage judged only setup and hold, so it passed the design on unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R23
   * - hold buffers (scan input, SRAM input, other data)
     - 6,367 (3,258, 2,195, 914)
     - 1,572 (91, 1,052, 429)
   * - placed cells
     - 76,045
     - 71,434
   * - cell area (um²)
     - 9,678.7
     - 9,356.9
   * - setup slack, SS / hold slack, FF (ps)
     - +13.4 / +5.4
     - +8.3 / +7.8
   * - skew in ``clk``, SS (ps)
     - 54.2
     - 36.2
   * - power / clock power (mW)
     - 66.59 / 4.60
     - 65.89 / 4.22
   * - wire length (um)
     - 317,715
     - 318,880

.. image:: img/r23_final.png

Fix
---

The ECO stage now counts slew and capacitance misses on the extracted wires at both corners, repairs them with ``repair_design`` (5% margin) ahead of the timing repair, and fails if any remains after its two passes (commit 132e8a2). The stage reads the same 12 pins as sign-off on this database. R25 is the clean build of that commit.
