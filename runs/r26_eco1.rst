R26: ECO 1 on release 1.1's routed database
============================================

ECO 1 changes two registers' next state. A ``PILOT_PHASE`` write restarts the warm-up only when its bits 1:0 differ from the held offset, and ``ID`` reads 0x4D50_5402. The RTL, model, bench and case changes stand as patches in ``eco/``, which make applies to a copy in ``build/eco1/src``. R26 ran the ECO's stages by hand on R25's build folder, with the scripts of commit 1dd938e, and signed off the result with ``signoff/calpe_mpt_eco1.toml``. The clean build of both levels from one command is R27 (runs/r27_release_1_2.rst).

The patch
---------

The netlist change was written by hand. Copying the changed registers' fan-in cones from the resynthesized RTL would have meant hundreds of cells, because ABC maps the patched RTL differently (65,786 cells against 66,346). The edit stage (``eco/eco1_edit.tcl``) finds every net from the registers it feeds and checks the cells it expects. It finds the decode of address 0 as the AND tree over the QN outputs of all ten ``req_addr`` flops.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1 next state
     - Added cells
   * - ``cfg_phase_write``
     - reset and ``PILOT_PHASE`` write (NOR2)
     - ``eco1_phase_bit0`` and ``eco1_phase_bit1`` (XOR2x1) compare ``req_wdata[1:0]`` with ``cfg_pilot_phase`` on the flops' QN outputs, and ``eco1_phase_change`` (OA21x2) gates the old next state with either difference
   * - ``resp_rdata[1]``
     - reset AND (read enable AND multiplexer OR state-word return)
     - ``eco1_id_bit1`` (AO21x1) ORs (read enable AND address 0) into the multiplexer's output
   * - ``resp_rdata[0]``
     - the same for bit 0
     - ``eco1_id_select`` (NAND2x1) and ``eco1_id_bit0`` (AND2x2) clear the next state on a read of address 0

Sign-off's ``equiv`` proved the edited netlist equal to the resynthesized patched RTL in 40 s, before routing. The same check on release 1.1's netlist against the patched synthesis failed on exactly the three registers::

    FAIL  equiv        5 of 6 items passed, 81 s
            fail registers: 3 of 7022 registers' next states differ from the synthesised netlist: cfg_phase_write, resp_rdata[0], resp_rdata[1]

Placement and routing
---------------------

Each new cell started at the mean of the pins it connects, and the legalizer placed it with every start cell locked (largest move 3.6 um). Fillers were taken out and placed again by the final stage. The 15 nets of the new cells lost their wires, and the ECO stage's routing round (``flow/eco.tcl``) routed them in one round of four iterations::

    ECO 1: 6 cells added, 15 nets routed again
    ECO 1: 71435 start cells locked and kept from repair
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 130.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: round 1 ended with 0 router violations

The round took 22 minutes at eight threads and 24.5 GB. It rerouted neighbours as well: 105 nets changed their wires (sign-off's ``frozen`` figure; 106 by ``eco/eco1_changes.py``, which compares the DEF text), among them the root nets of six gated clocks. The ECO stage read the extracted wires and found nothing to repair::

    ECO: pass 1 reads setup 9.1 ps, hold 7.7 ps (7.7 ps with both corners), 0 slew or capacitance misses on 5_route.spef (hold target 6 ps)
    ECO: nothing to repair

The edit stage's first run stopped after a clean round with "detailed route not clean after 3 rounds", although the round had written its database. The cause was not found: the same loop, run with a small database in place of the router, saw the file each time. The stage now prints what each round left, and the routed database of that run served R26. Release 1.2's views were also read back under a two-copy netlist on this build (flow/readback.tcl), with every signal pin of both copies connected; those figures were not kept.

.. image:: img/r26_eco1_change.png

The picture shows the core between x = 122 and 184 um and y = 100 and 134 um, cells only, with the six new cells and their new nets highlighted.

Sign-off of the ECO level
-------------------------

``signoff run signoff/calpe_mpt_eco1.toml`` passed 29 checks. ``record`` had no row for the new level yet. ``faults`` failed four of its five faults at first, because the copy of the project that a fault runs in leaves out built files of over 1 MB, among them the patched ``phase_seed`` stimulus, so that run failed with and without the fault. The faults now name that file, and ``--only faults`` passed all five (commit 92ff047).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R25 (release 1.1)
     - R26 (ECO 1)
   * - setup slack, SS
     - +8.6 ps
     - +9.1 ps
   * - hold slack, FF
     - +7.8 ps
     - +7.7 ps (an SRAM's write data)
   * - placed cells
     - 71,435
     - 71,441
   * - cell area
     - 9,357.2 um²
     - 9,357.9 um²
   * - power in the workload
     - 65.89 mW
     - 65.89 mW
   * - wire length
     - 318,892 um
     - 319,187 um
   * - skew in ``clk``, SS
     - 36.3 ps
     - 36.1 ps
   * - cells added, removed, resized, moved
     - 
     - 6, 0, 0, 0
   * - nets rerouted
     - 
     - 105

Each level's bench on the other's netlists
------------------------------------------

``signoff run signoff/calpe_mpt_eco1.toml --only gatesim`` with ``-D design=design.json`` ran release 1.1's bench and cases on R26's synthesized and final netlists, and with ``-D build=build/calpe_mpt`` the ECO's bench and cases on R25's. Both failed 6 of 20 items, the same three runs on both netlists, and passed the other seven runs from every start::

    release 1.1 bench on ECO netlists:
    fail synth/test=phase_seed: BENCH FAIL 1921 errors, after: MISMATCH cycle 14345: read of 008 (ops.hex line 8) expected 00000100, seen 00000000
    fail synth/test=reset_compute: BENCH FAIL 22 errors, after: MISMATCH compute reset 0 (offset 0, 1 cycles): first OKAY read of ID returned 4d505402
    fail synth/test=ahb: BENCH FAIL 12 errors, after: MISMATCH cycle 116: read of 000 (ops.hex line 1) expected 4d505401, seen 4d505402
    ECO bench on release 1.1 netlists:
    fail synth/test=phase_seed: BENCH FAIL 1940 errors, after: MISMATCH cycle 14345: read of 008 (ops.hex line 9) expected 00000000, seen 00000100
    fail synth/test=reset_compute: BENCH FAIL 22 errors, after: MISMATCH compute reset 0 (offset 0, 1 cycles): first OKAY read of ID returned 4d505401
    fail synth/test=ahb: BENCH FAIL 12 errors, after: MISMATCH cycle 116: read of 000 (ops.hex line 1) expected 4d505402, seen 4d505401

``reset_compute`` and ``ahb`` are the runs that check ``ID``. ``reset_fabric`` reads it too, but only compares it with its own earlier read.

DRC windows
-----------

``eco/eco1_changes.py`` compared R25's and R26's final DEF. New metal of the rerouted nets (1,549 pieces) and the six cells lie in 68 of sign-off's 360 windows (24 columns by 15 rows of 9.65 x 9.74 um). The sign-off run above drew 18 of them with its default seed. ``signoff run signoff/calpe_mpt_eco1.toml --only drc --seed N`` then ran on the same GDS for N = 1 to 36, each with its own ``--out``, and every one passed (``drc 3 of 3 items passed``, 0 violations beyond the stock classes). Together the 37 runs drew 67 of the 68 windows. Window (11,0), at x = 106 to 116 um on the south edge, was drawn by none of them, and its new metal has not been checked by the deck. Seed 60 drew it later, on the same GDS, and passed (runs/r28_release_1_2.rst). A 37th seed was stopped before its verdict when the session ended its runs. In two runs one drawn window held no via at all, so its place could not be read from its file, and the script counted it for no window.

CI
--

A clean clone of commit 1dd938e ran ``.ci/run`` (``make test`` with the ECO level's tests) in 20 minutes 3 seconds at ``THREADS=4``, with other runs sharing the machine, and exited 0.
