R28: release 1.2, make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of commit 9df14a0, with an empty build folder, as one command and with nothing else heavy on the machine. It built and signed off release 1.1, then built ECO 1 on release 1.1's final database and signed that off, and ran the own checks on both databases. It took 188 minutes and ended with exit 0::

    SIGNOFF PASS calpe_mpt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS calpe_mpt_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    release: sign-off and own checks exit 0
    eco1: sign-off and own checks exit 0

``lock`` was not applicable in the clone, which has no copy of the locked limits beside it, and ``record`` wrote each level's 15 figures to runs/signoff.csv. Every own check passed on both databases (lef_abstract, floorplan, scan_shift, reset_x, vt_mix, clock_skew, hold_buffers).

.. image:: img/r28_release_1_2.png

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - release 1.1, synthesis to views
     - 16:32
     - 115
   * - release 1.1, sign-off and own checks
     - 16:52
     - 20
   * - ECO 1, synthesis of the patched copy
     - 16:53
     - 1
   * - ECO 1, edit stage (six cells, one routing round)
     - 17:17
     - 24
   * - ECO 1, extraction, ECO, final, GDS and views stages
     - 17:24
     - 7
   * - ECO 1, sign-off and own checks
     - 17:46
     - 22

The router of the edit stage ran alone this time and finished. R27's run with ``make -j2`` had run out of memory at this point.

Release 1.1 rebuilt
-------------------

Release 1.1's routed DEF is byte-equal to R25's and R27's, and its abstract LEF and both Liberty models are byte-equal to those committed in ``views/``. Its figures in runs/signoff.csv are R25's, digit for digit.

ECO 1 built
-----------

The edit stage placed the same six cells at the same places as R26, and the router ended its first round clean::

    ECO 1: eco1_phase_bit0 XOR2x1_ASAP7_75t_L at (128.304, 105.570)
    ECO 1: eco1_phase_bit1 XOR2x1_ASAP7_75t_L at (148.338, 111.240)
    ECO 1: eco1_phase_change OA21x2_ASAP7_75t_L at (129.006, 103.950)
    ECO 1: eco1_id_bit1 AO21x1_ASAP7_75t_L at (166.590, 116.100)
    ECO 1: eco1_id_select NAND2x1_ASAP7_75t_L at (172.368, 119.880)
    ECO 1: eco1_id_bit0 AND2x2_ASAP7_75t_L at (178.578, 129.330)
    ECO 1: 6 cells added, 15 nets routed again
    ECO 1: 71435 start cells locked and kept from repair
    ECO 1: routed clean in round 1
    ECO: pass 1 reads setup 9.1 ps, hold 7.7 ps (7.7 ps with both corners), 0 slew or capacitance misses on 5_route.spef (hold target 6 ps)
    ECO: nothing to repair

The final DEF holds the same lines as R26's. Only their order differs, because the tap cells keep their FIXED status here, as in release 1.1, where R26's run by hand had left them PLACED. The committed edit stage locks only the placed start cells, and ``eco/eco1_unlock.tcl`` sets those to PLACED again. The GDS differs from R26's only in the date stamps of its library and structure records, so every DRC run on R26's GDS holds for this one. The hand-off views, the final netlist and the synthesized netlist of the patched copy are byte-equal to R26's.

Sign-off of the ECO level
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R25 (release 1.1)
     - R28 (release 1.2)
   * - setup slack, SS (ps)
     - +8.6
     - +9.1
   * - hold slack, FF, ports included (ps)
     - +7.8
     - +7.7
   * - placed cells
     - 71,435
     - 71,441
   * - cell area (um²)
     - 9,357.2
     - 9,357.9
   * - power in the workload (mW)
     - 65.89
     - 65.89
   * - wire length (um)
     - 318,892
     - 319,187
   * - cells added / removed (``frozen``)
     -
     - 6 / 0
   * - nets rerouted (``frozen``)
     -
     - 105
   * - faults of the changed lines failing the bench
     -
     - 5 of 5

``frozen`` passed 6 of 6 items, with no cell under ``except``. ``mutants`` drew the same three survivors as release 1.1 (0, 6 and 25, argued in tb/README.rst). ``synth_cells`` reads 65,786 for the ECO level, which is the resynthesized patched RTL that ``equiv`` compares with, not the edited netlist.

DRC windows
-----------

Sign-off's DRC drew the same 72 windows as in R26, since the top's name and the seed are the same, and passed. New metal lies in 68 of the die's 360 windows (``eco/eco1_changes.py``). After R26's seeds 1 to 36 had left window (11,0) undrawn, the draw was worked out for seeds 37 to 3,000 by evaluating sign-off's own window ranking (a hash of the top's name, the seed and the window, weighted by the window's signal wires) on the shapes that R26's DRC run had dumped. This was a one-off computation and is not kept in the project. It gave 124 seeds that draw (11,0), of which 60 is the first. On R26's GDS::

    signoff run signoff/calpe_mpt_eco1.toml --only drc --seed 60 --out build/signoff/eco1_drc60
    PASS  drc          3 of 3 items passed, 759 s

Seed 60 drew 27 windows with new metal, (11,0) among them. With the default seed and seeds 1 to 36 (runs/r26_eco1.rst, every one passing), every one of the 68 windows has now been drawn by at least one run, and no run found a marker beyond the stock classes::

    windows holding a change that no run drew: 0

Release run
-----------

The ECO level's abstract LEF and both Liberty models were copied to ``views/eco1/``, with ``[[rebuilt]]`` entries in signoff/calpe_mpt_eco1.toml, and runs/signoff.csv was taken from this run. ``make signoff SIGNOFF_ARGS=--release`` then ran in the working copy on R28's build folder, with every other file as committed at 9df14a0. Make rebuilt nothing (no stage script ran), and the sign-off command under the release bars and the own checks on both levels took 39 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calpe_mpt_eco1: 32 passed; not applicable: antenna, levels
    release: sign-off and own checks exit 0
    eco1: sign-off and own checks exit 0

Every own check passed on both databases again. These files and this record were committed as release 1.2's second commit, ac649f2. CI on a clean clone of that commit passed in 13 minutes 39 seconds.

The ECO level's abstract LEF is byte-equal to release 1.1's, since the ECO put no metal on M7. Its Liberty models differ from release 1.1's by at most 1.4 ps in any table value, and in the area (17,608.9 against 17,608.2 um², SRAMs included).

Views read back under two copies
--------------------------------

``flow/readback.tcl`` read release 1.2's abstract and each Liberty model under a generated netlist with two copies (``u_beam0``, ``u_beam1``), one session a corner, as R18 did for release 1.0. Both sessions ran without a warning::

    abstract build/eco1/views/calpe_mpt.lef: 297 pins (2 CLOCK, 293 SIGNAL, 1 POWER, 1 GROUND)
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 2574, M8 1, M9 265
    linked calpe_mpt_pair against calpe_mpt_slow: 2 copies of calpe_mpt, 0 signal pins unconnected

The port budgets were set against virtual clocks with the latency of a SoC tree balanced to the copies, taken as the middle of each model's insertion (251.2 ps for ``clk`` and 58.5 ps for ``hclk`` at SS, 159.3 and 40.2 ps at FF), with a minimum delay of zero. The model's insertion of ``clk`` spans 225.7 to 276.7 ps at SS and 143.5 to 175.2 ps at FF. Both copies gave the same worst slacks:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - FFT streams
     - +299.9
     - +77.9
     - +446.9
     - +38.6
   * - sum beam
     - +252.8
     - +151.8
     - +370.7
     - +80.1
   * - steering
     - +162.1
     - +160.2
     - +284.9
     - +86.5
   * - AHB inputs
     - +834.8
     - +100.0
     - +1,010.2
     - +52.6
   * - AHB outputs
     - +1,028.0
     - +131.7
     - +1,133.3
     - +66.6

With the SoC's port registers clocked at zero latency instead, the steering outputs miss setup by 89.1 ps at SS, and the FFT inputs miss hold by 173.3 ps at SS and 120.8 ps at FF. The SoC's tree must therefore allow for the insertion that the models carry, as for release 1.0. The same script on release 1.1's views in R28's build gave the same table to within 0.1 ps.

Not checked
-----------

- A top-level route over the abstract, flat timing of two copies at a top, antenna figures in the LEF, and timing models of shift mode.
- The read-back slack table has no uncertainty and no derate, and ``rst_n`` and the scan ports were left unconstrained at the top. The models were read by OpenSTA alone.
- Paths through the SRAMs, the SRAMs' power and the IR drop rest on the kit's typical-only SRAM views and are estimates.
- The cross runs (each level's bench on the other level's netlists) were not repeated. R26 ran them on netlists that are byte-equal to R28's.
