R15: make signoff from a clean checkout, R11's flow
===================================================

``make signoff THREADS=8`` in a fresh clone of commit affab9a (R11's flow, with the locked limits that add the outline goal and ``hresetn``'s budget), with an empty build folder, as one command. It rebuilt every stage from synthesis to GDS, ran the sign-off command and then the project's own checks, in 95 minutes 48 seconds::

    PASS  slack        42 of 42 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 385 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    CHECK floorplan PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS

The rebuilt design has the same cells and cell area as R11 (79,426 cells, 9,935.7 um²), and the record check found every main figure within 2% of R11's. The lock check was not applicable because the clone had no locked folder beside it; the working copy passed it at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - R11
     - R15
   * - setup slack, SS (ps)
     - +13.5
     - +12.4
   * - hold slack, FF (ps)
     - +7.4
     - +7.2
   * - clock skew, ``clk`` (ps)
     - 74.2
     - 74.1
   * - power (mW)
     - 66.6
     - 66.6
   * - static IR drop
     - 1.25%
     - 1.25%

This run is the "before" point of the clock tree and hold work (R12, R13), whose flow is R16.
