Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again later from a reading of the plan and requirements alone. Each row gives the failing case they showed, its severity, the fix now in the specification (Calpe-MPT plan and Calpe-MPT interface note), and the test or run that covers it. Bench runs are named as ``+test=NAME`` of the testbench. A cover marked "planned" has no passing run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - An azimuth error puts q0 and q2 at −ψ and q1 and q3 at +ψ. Without a quadrature factor Re{Δ·conj(Σ)} is zero on every subcarrier and the loop never moves.
     - serious
     - The difference beams carry the factor j of a phase-comparison monopulse. The plan states the sign of e against the phase lead and the slope update.
     - ``pointing`` (0.3 rad on both axes, reversed after ten symbols, errors and slopes against the model) and ``workload``; ``model/loop_demo.py`` shows the closed loop converging
   * - R2
     - With first bins at t to t+3 the quadrants' symbol writes use all four cycle residues and hit the common playback read slot about 225 times a symbol. Pilot read-modify-writes collide the same way.
     - serious
     - Fixed read slots common to all quadrants, and a one-entry holding register for each write.
     - ``skew`` (skews of 0, 1, 2, 3 and 16 cycles in several quadrant orders, bit-exact)
   * - R3
     - One symbol count cannot serve extraction and playback, since the extractors need the next symbol's phase while the previous one is still played. A PILOT_PHASE or PRBS_SEED write between two quadrants' first bins split a symbol.
     - serious
     - An input phase and a played phase, both latched once per symbol at the earliest first bin or at ready, with the seed.
     - ``phase_seed`` (PILOT_PHASE and PRBS_SEED written inside symbols, skews up to 16 cycles)
   * - R4
     - A preload of INTEG_AZ five cycles after the loop read v_az is erased by the write-back ten cycles later, although AHB answered OKAY. An injection in that window is lost too.
     - serious
     - A software write or injection between the loop's read and write-back cancels the write-back of that word.
     - ``ecc`` (integrator writes and injections spread over the 120 cycles after ``sum_last`` on 38 symbols)
   * - R5
     - A one-cycle rst_n pulse during a held request replays the write on reset registers, and a stale acknowledge completes the next access with old data.
     - serious
     - A compute-in-reset flag into hclk, ERROR and request drop while it is set, a compute half that takes a request only after seeing it low since its reset, and a probe that starts only at the fifth ``hclk`` edge after the last cancel or fabric-reset edge, so that an acknowledge owed to a dropped request has cleared the synchronizer.
     - ``reset_compute`` (pulses of 1 to 120 cycles at ten offsets within reads and writes in flight) and ``reset_phase`` (245 ``rst_n`` and ``hresetn`` pulses from 0.2 ns up, across back-to-back accesses at swept clock phases, on clocks that model a late synchronizer capture). A bridge whose probe does not wait fails ``reset_phase``, as a ``[[fault]]`` of sign-off.
   * - R6
     - hresetn one hclk after a request clears the held address and data while the compute half captures them.
     - serious
     - Holding registers without reset that load only at a request or acknowledge; the fabric's acknowledge synchronizer resets to busy.
     - ``reset_fabric`` (pulses of 1 to 4 cycles at ten offsets within reads and writes of LOOP_KP)
   * - R7
     - A quadrant that restarts with a first at bin 600 has already written misplaced pilots, and a first five cycles after a last overwrites words not yet played.
     - serious
     - A quadrant stops writing both memories at its first framing error until its next first bin, and the warm-up restarts after any drop.
     - ``framing`` (a first at bin 600, an early last and the other framing errors, each followed by good symbols)
   * - R8
     - With rst_n low at power-up the gate enables go off and gated loop-state registers never see a reset edge, so the first scrub finds double errors.
     - serious
     - ``mpt_clock_gate`` forces its enable on while its domain is in reset.
     - four-state reset simulation (checks/reset_x.sh): every gated register that takes a reset leaves X with the gates as built, for each reset alone and both; a copy of the gate without its reset override left 15 gated registers unknown. ``reset_compute`` resets with the state-word gates closed, but the words hold zero there, so it does not show the fault.
   * - R9
     - At 5,200 um² of cells the core at 52% and 1.6:1 is 204 x 128 um, while a column of 84 + 42 um SRAM with halos needs 130 to 134 um.
     - serious
     - Macros flush with the core's edges with 2 um between them, and a fallback of stacked estimate memories for a lower core.
     - floorplan check (checks/floorplan.tcl) on the placed design in CI: columns, orientations, halos, flush edges, no overlap; placement runs R05 and R08. The outline is not frozen yet.
   * - R10
     - A port budget charged with the whole insertion delay leaves 395 ps on the steering bus.
     - minor
     - Budgets count from the mean clock arrival; sum and steering port registers sit on ungated branches within 30 ps of it.
     - port-register skew script (checks/clock_skew.tcl) after the clock tree of R06: sum registers within 14.5 ps and steering registers within 11.2 ps of the mean arrival; the sign-off clocks and slack checks pass on the routed design (R11)
   * - R11
     - Scan-flop overhead and the SRAM read time at SS were optimistic.
     - minor
     - About 750 ps of logic a stage, read data registered at once, SRAM-based figures marked as estimates.
     - placed timing at the slow corner with scan flops: WNS −8.0 ps (R05), −13.5 ps (R08) and −7.1 ps (R11); sign-off setup slack +13.5 ps on the routed design (R11)
   * - R12
     - Hold padding on 720 SRAM inputs was missing from the cell count.
     - minor
     - About 1,000 hold buffers are counted in the plan.
     - cell counts: 66,152 at synthesis (R01), 75,560 after hold repair with 5,676 hold buffers (R08)
   * - R13
     - The interpolator prefill exceeds 16 cycles at TAPS 5 and 6.
     - minor
     - Back-to-back estimate reads during prefill and a start delay of ``TAPS`` + 10 cycles (12 at ``TAPS`` = 2, at most 16).
     - ``workload`` latency figure, 1,074 cycles at ``TAPS`` = 2 (1,076 at ``TAPS`` = 4 before the change; 5 and 6 not run)
   * - R14
     - A first 128 cycles after a last leaves only 127 idle cycles.
     - minor
     - Fewer than 128 idle cycles is a framing error.
     - ``framing`` (127 idle cycles dropped, exactly 128 accepted); model tests of both gaps
   * - R15
     - A persistent double error was counted on every read and sent to steering.
     - minor
     - A bad flag per word, counted once, cleared by a software rewrite; the held axis repeats its last good slope.
     - ``ecc`` (double errors on every state word, the held azimuth axis repeating its slope over two symbols, rewrites); ``ahb`` (a double error counted once across a scrub period)
   * - R16
     - A mean |Σ|² above 2^29 saturates P and gives a full-scale error, and the integrator winds up.
     - minor
     - A saturated accumulator is treated as low power, and v does not move while θ is saturated in the same direction.
     - ``extremes`` (full-scale symbols saturating P, slopes and an integrator driven into saturation, the integrator held against a saturated slope)
   * - R17
     - A symbol straddling the end of the clear sweep caused a spurious drop.
     - minor
     - All quadrants are armed together at the first first bin after the sweep, and a straddling symbol is ignored, not counted.
     - ``reset_compute`` (a one-cycle reset with a symbol straddling the end of the clear sweep, not counted as a drop)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The compute-in-reset flag is asserted asynchronously and fed the running AHB slave directly. rst_n falling just before an hclk edge can leave part of the slave's state in the ERROR response and part in the wait state, so the master sees OKAY with bad data, a one-cycle ERROR or a hang.
     - serious
     - The asynchronously set flops only catch and stretch the event. The slave uses the flag after two further hclk flops.
     - ``reset_compute`` (ten reset offsets within accesses, OKAY only within 10 ns of ``rst_n`` falling); the crossings check of sign-off passed on the clock-tree database of R03
   * - S2
     - hresetn released through a synchronizer leaves the slave in reset for two cycles after the port rises. A transfer in that window gets OKAY and is lost.
     - serious
     - hresetn is taken as synchronous to hclk and resets every fabric register directly, so the whole fabric domain leaves reset on one edge.
     - ``reset_fabric`` (an access in the first cycle with ``hresetn`` high after each of ten pulses)
   * - S3
     - The plan allowed PILOT_PHASE to be read as a load of the running phase, which software can't time within one symbol after a compute reset.
     - serious
     - The phase in use is (input phase + PILOT_PHASE) mod 4. A write changes only the offset.
     - ``phase_seed`` (a transmitter two symbols ahead of the input phase, PILOT_PHASE written as an offset)
   * - S4
     - A drop while the previous good symbol is still played restarted the warm-up at once, which changed d within that symbol and lost its loop update.
     - serious
     - The warm-up state is latched when a symbol is declared ready and travels with it.
     - ``framing`` (a drop during the playback of a symbol that runs the loop keeps its update)

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (area and power recovered in the clock tree, the scan order and the hold repair, with the RTL unchanged) was reviewed against the records of release 1.0 before work started.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - J1
     - Chains reordered after the clock tree, with the placement-time order file left in place, pass every check, since the shift simulation reads only chain lengths and sign-off does not trace chains, while every test pattern would load wrongly.
     - serious
     - The order file is written after the last stitch by tracing each chain from its ``scan_in`` port. The shift simulation loads a distinct value into each flop and checks every flop against the file.
     - checks/scan_shift.sh, seen failing on an order file with two flops of one chain swapped
   * - J2
     - Tree trials judged at the tree stage could not show the skew aim: R12's best trial read 35.7 ps there, while the same tree read 50.9 ps on the final database and 54.2 ps in sign-off, and the clock wire estimate used the signal RC of M5.
     - serious
     - The growth after the tree stage is located first, trials are judged on the legalized and repaired tree-stage database with the clock RC fitted to the trunk, and the best is taken through extraction.
     - runs/r20_tree_and_scan_order.rst (R17's skew at every stage, trials T1 to T3) and runs/r25_release_1_1.rst (the tree through sign-off: the aim of 30 ps missed at 36.2 ps)
   * - J3
     - The hold margin at global route was to be cut from a residual measured on the old tree, with nothing to catch a shortfall: R13's 9.8 ps came from the old tree's clock wires, the ECO stage's single pass reached +12.3 against a 17 ps target in R14, and neither the stage nor sign-off failed above zero.
     - serious
     - The residual is measured again on the new tree, the ECO stage takes a second pass, sees the port paths as sign-off does and stops below 6 ps, and sign-off holds a goal of at least 6 ps on hold slack.
     - runs/r21_new_tree_routed.rst (residual on the new tree), the hold goal in signoff/calpe_mpt.block.toml and the ECO stage's own stop, which also stops on slew and capacitance misses since R23
   * - J4
     - The buffer and area goals could only be met by cutting the hold margin: removing all 3,247 scan-input buffers of R17 still leaves 3,120, above a total of 2,500, and 236.7 um² of recovery leaves 8 um² under a bar of 9,450 for anything a new tree adds.
     - serious
     - A goal of its own on scan-input buffers (at most 800), at most 3,500 hold buffers in all and at most 9,500 um² of cell area, all under the 6 ps hold goal.
     - checks/hold_buffers.tcl (seen failing on R17's database) and the goals in signoff/calpe_mpt.block.toml, met in R25 with hold kept at 6 ps
   * - J5
     - The release could not pass at one commit with the views of release 1.0 committed: a LEF with ``USE CLOCK`` and Liberty arcs moved by a new insertion delay differ from them beyond the rebuilt check's 1% or 0.5 ps.
     - serious
     - Release 1.1 takes two commits: one without the rebuilt entries for the clean run with ``--record``, and one with that run's views, entries and record for the ``--release`` run on the same build.
     - runs/r25_release_1_1.rst, which names both commits

Review of the ECO 1 plan
------------------------

The plan of ECO 1 of release 1.1 (a rewrite of ``PILOT_PHASE`` with its held value no longer restarts the warm-up, and ``ID`` reads 0x4D50_5402) was reviewed against release 1.1's files and the sign-off rules before the ECO was made.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The ``phase_seed`` case encodes the old rule. It writes 2 to ``PILOT_PHASE`` in symbol 1 and again in symbol 11, and expects symbols 12 and 13 in warm-up. On the patched RTL the second write changes nothing, so the case fails the ECO's bench, its gate-level runs and its mutants, and the patched case generator stops on its own expectation.
     - serious
     - The model's patch rewrites the case in the copy: the rewrite of the held offset in symbol 11 leaves the loop running, and changing writes follow.
     - The ECO level's bench, and the cross runs in runs/r26_eco1.rst (each level's bench on the other level's netlists) failing on ``phase_seed`` and the runs that read ``ID`` only
   * - E2
     - The ECO's repair would move or remove start cells that ``[frozen]`` placement keeps. The incremental route moves neighbouring wires, repair then resizes or removes start cells, and legalization moves the resized ones. Locking every start cell instead makes a resized cell overlap and stops the stage.
     - serious
     - Every placed start cell is locked and set ``dont_touch`` from the edit stage through the ECO stage's repair, so repair can only add cells. A start cell that must change would be listed under ``except`` with its reason.
     - Sign-off's ``frozen`` check on the ECO level (runs/r26_eco1.rst)
   * - E3
     - Sign-off's DRC draws nearly the same windows for the ECO level. On ASAP7 the deck runs on 72 of 360 windows drawn from the top's name and a seed, so the ECO level redraws the windows that passed in R25, and a marker left by the ECO's routing can pass unseen.
     - serious
     - The record lists the windows that hold new cells or rerouted nets (eco/eco1_changes.py), and ``drc`` runs with further ``--seed`` values until each of them has been drawn.
     - runs/r26_eco1.rst (default seed and seeds 1 to 36) and runs/r28_release_1_2.rst (seed 60), with each seed and its verdict. Together they drew all 68 windows with new metal, and each passed.
   * - E4
     - CI would hold the ECO level to less than release 1.1's level. With only lock, design and bench in CI, a patch whose new comparison no run reaches, or whose mutant survives, lands and shows only hours later in ``make signoff``, and the ECO level gets no early check.
     - moderate
     - CI runs lock, design, bench, mutants and coverage on the patched copy, the patched model's tests, and ``--early`` on the ECO level's synthesized netlist.
     - ``make test`` (target ``eco1-test``) and CI's recorded time in runs/r26_eco1.rst
   * - E5
     - The changed lines' mutants would go untested, and one would likely survive. Sign-off draws 30 and 20 mutants over the whole RTL and reaches the new comparison only by chance. The only changing write in the present cases (0 to 2) differs in bit 1 alone, so a mutant that compares only bit 1 survives.
     - serious
     - The patched case has changing writes that differ in bit 0 alone and in bit 1 alone, and each mutant of the changed lines (either bit's comparison held equal, the comparison stuck at either value, the old ``ID``) is a ``[[fault]]`` of the ECO level that must fail its bench.
     - Sign-off's ``faults`` check on the ECO level (five faults in eco/faults)

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 (ECO 1 in the RTL, spare cells and metal-programmable version bits, built afresh from RTL) was reviewed against release 1.2's files and the sign-off rules before any of it was built. Its findings keep the plan's numbers S1 to S5, which are not the first review's S1 to S4.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Spares on fixed 30 um tiles leave the west strip without a group. Column 1 starts at x = 9.18 um, so the strip's rows end at 7.18 um, every tile that holds them is about 69% blocked and gets no group, and q0's port registers near (1.5, 140) are 30 to 38 um from the nearest group in channel 1.
     - serious
     - Groups are placed by region of rows (west strip, each channel, each gap between the SRAMs of a column, the logic east of the band), found from the SRAM columns and the rows that the halos cut, one for every 30 um of height. A group stands in two rows of about 3.7 um, so that it fits the 6.1 um strip.
     - The reach figure of checks/spares.tcl on the final database: 25.06 um at worst in R31, with four groups in the west strip (runs/r31_release_2_0.rst)
   * - S2
     - Plain DFFHQNx1 spare flops break the flow's own checks and full scan. checks/floorplan.tcl fails on a flop with a scan twin that is not scanned, checks/scan_shift.sh does not model it, and a metal change that uses one leaves a register off every chain.
     - serious
     - Spare flops are SDFHx1 with D tied, created before scan stitching, stitched into their region's chain and ordered again after the tree.
     - checks/floorplan.tcl, and the shift simulation with the 56 spare flops in the traced order file, both passing in R31
   * - S3
     - A rebuild from RTL moves the frozen outline. flow/floorplan.tcl derived the core from each netlist's scan-replaced area at 52%. The release 2.0 RTL synthesizes to 8,747.5 um² of scan-replaced area against release 1.1's 8,741.9, which gives another core. A netlist 70 um² smaller would give a die under the specification's bound of 33,797 um², while a few um² either way pass every check yet move every east and north pin of an abstract that the SoC has placed twice.
     - serious
     - The frozen die and core are fixed figures of the floorplan, and the abstract LEF's size and pin shapes are compared with release 1.1's, to which release 1.2's is byte-equal.
     - Sign-off's die-area goal and checks/lef_frozen.py (seen failing on a pin moved by 0.048 um), both passing in R31
   * - S4
     - The revision cells stop the four-state reset check. checks/reset_x.sh read only the sequential Liberty and its Verilog model, and the tie cells are in the combinational library, so elaboration fails.
     - serious
     - The scripts that elaborate the RTL with kit cells read the library and model that hold the tie cells too.
     - checks/reset_x.sh on the release 2.0 RTL, failing before the fix and passing in R31
   * - S5
     - The spare check cannot pass on the first change that uses a spare. Such a change unties a used spare's inputs and loads its output, so the rules for unused spares fail on exactly the intended use.
     - moderate
     - A change writes the list of spares that it uses, and the check holds only the unused spares to those rules.
     - checks/spares.tcl, passing in R31 with no list, and tried with a list on a scratch database (checks/README.rst). The first metal-only change will be its first real use.

Review of the release 2.1 repair
--------------------------------

The repair of the register bridge (the probe's wait after a cancel or a fabric reset) was reviewed against the plan, the interface note and the crossing constraints, with scratch simulations that put delays of up to one period of the capturing clock on every crossing input. About 1.9 million compute resets, 400,000 fabric resets and 36 million accesses at the stated clocks gave no wrong response. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - With ``test_mode`` high the compute-in-reset flag follows ``rst_n`` without stretching. An ``rst_n`` pulse of 2 ns that spans no ``hclk`` edge at the flag's first flop resets the compute half unseen. The next write gets the empty first answer and completes OKAY without being performed, and a read of the register then returns its reset value.
     - minor
     - None in the RTL, because ``test_mode`` serves scan. The interface note requires ``rst_n`` low for at least two ``hclk`` cycles while ``test_mode`` is high.
     - Scratch simulation only: pulses of 2.6 ns or more passed at 600 offsets each. The bench's ``test_mode`` reset lasts 30 ``clk`` cycles.
   * - B2
     - The wait rests on the clock ratio. At ``clk`` periods of 1.3 ns or more, with ``hclk`` at 2.5 ns, an answer still owed to a state-word read reaches the probe, and from about 1.6 ns the fabric raises a request while the compute half still holds the previous one. No wrong data was seen up to 3.75 ns.
     - minor
     - The plan states the bounds at the stated clocks (four ``clk`` periods and one ``hclk`` period within four ``hclk`` periods, 6.3 ns against 10 ns; an owed answer within ten ``clk`` periods, before the probe reaches the compute half at 12.5 ns) and that they hold for those clocks only.
     - Scratch simulations at other ratios; ``reset_phase`` at its own clocks
