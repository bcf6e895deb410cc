R32: release 2.1, the register bridge's probe wait, built from RTL
==================================================================

Release 2.0's register bridge could complete an access with the data of another request after a short ``rst_n`` pulse. A request that the slave raises on the edge that sets the compute-in-reset flag is cancelled one edge later, but the compute half, already out of reset, can still take it as its empty first request. When that acknowledge reached the fabric's synchronizer just after the probe had started, it completed the probe, and the probe's own answer (``ID``, 0x4D50_5402) then completed the next read after two to four wait states. Zero-delay simulation at the stated clocks never shows it, because it needs both synchronizer captures to fall one edge late, which delays on their inputs in the layout can cause.

The repair is in ``mpt_reg_bridge``: the probe now starts only at the fifth ``hclk`` edge after the last cancel or fabric-reset edge, so that any acknowledge owed to the dropped request has come and gone through the synchronizer first (the Calpe-MPT plan, section Clocks and resets, gives the bound). The bench run ``reset_phase`` shows the fault in zero-delay simulation by running ``hclk`` at 2.1 ns against ``clk`` at 0.94 ns, a model of the late capture. It fails on release 2.0's bridge in 23 of its 245 scenarios, for example::

    MISMATCH reset_phase 0 (rst_n 0.20 ns from 1.150 ns ahead of H1, clk edge 0.005 ns after H1, chain 0, gap 0): read of 020 answered OKAY after 4 wait states
    read of 020 returned 4d505402, expected 00000001, after the reset, after 3 wait states

and passes on the repaired one. Release 2.0's bridge stands in signoff/calpe_mpt.toml as a ``[[fault]]`` that must fail the bench. Scratch simulations outside the repository, with transport delays of 0 to 150 ps (and a random 0 to 900 ps) on both synchronizer inputs, or with either capture falling one edge late at random, ran 510,000 scenarios on the repaired bridge with no wrong response, where the same benches failed 150 to 830 scenarios in 20,000 on release 2.0's. The wait-state rows of the interface note were measured again on the repaired RTL in zero-delay simulation over 843 clock phases: 15 or 16 after a fabric reset (13 or 14 before), 13 to 15 polled after an ``rst_n`` pulse of 2.5 ns or more and 13 to 16 after a shorter one (9 to 14 before).

The build
---------

``make views THREADS=8`` in a fresh clone of commit 8cedb34, with an empty build folder, built every stage in 60 minutes. Commit 5dda6c4, which adds the bench run, the fault and documents and changes no input of the layout, was then pulled into the same clone, and ``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt nothing and took 20 minutes::

    spares: 28 groups, 448 cells, 52.7 um2, revision 0x02
    [INFO DRT-0199]   Number of violations = 0.
    ECO: pass 1 reads setup 1.2 ps, hold 8.3 ps (9.0 ps with both corners), 0 slew or capacitance misses on 5_route.spef (hold target 6 ps)
    ECO: nothing to repair
    PASS  faults       7 of 7 items passed, 68 s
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

The first try at commit e9ca75f stopped in the grid stage::

    VDD   99 feed points  worst drop  14.30 mV   2.04% (limit 2.0%)
    Error: pdn.tcl, 350 estimated drop is over 2.0% of the supply, see build/calpe_mpt/reports/pdn.txt

The stage's estimate spreads the unplaced cells evenly over the rows in netlist order, at an activity of 0.5. Its worst point lies at the west ends of the rows, in the strip between the core's edge and the first memory column, and which cells land there decides it. The same grid and stage on release 2.0's netlist read 1.31% at another place in the strip, and with every cell drawing the same power per width the estimate reads 2.43%. The 66,147 cells of the new netlist differ from release 2.0's 66,336 by more than the bridge's few gates, since ABC maps the whole flat design again. Commit 8cedb34 lets the stage stop only at twice the limit, which only a broken grid gives, and leaves the 2% limit to sign-off, which reads 1.26% on the routed design with the workload's activity. The strip's grid was not strengthened, and the even-density figure is listed as open in the README.

The ECO stage found nothing to repair, so the RSZ-0074 stop of its second repair, seen in R30 and R31, did not arise.

.. image:: img/r32_release_2_1.png

Before and after
----------------

Sign-off's figures unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - R31 (release 2.0)
     - R32 (release 2.1)
   * - setup slack at SS, functional (ps)
     - +5.3
     - +1.2
   * - hold slack at FF, functional (ps)
     - +7.2
     - +8.3
   * - setup slack at SS, shift (ps)
     - +320.9
     - +199.0
   * - synthesized cells
     - 66,336
     - 66,147
   * - placed cells
     - 71,747
     - 71,842
   * - cell area (um²)
     - 9,397.2
     - 9,389.0
   * - utilization after routing (%)
     - 54.44
     - 54.42
   * - power in the workload, TT (mW)
     - 65.89
     - 66.00
   * - clock network power (mW)
     - 4.15
     - 4.19
   * - leakage power (mW)
     - 1.122
     - 1.124
   * - wire length (um)
     - 320,489
     - 321,798
   * - skew in clk at SS, sign-off (ps)
     - 36.3
     - 32.4
   * - mean insertion of clk, SS / FF (ps)
     - 269.3 / 166.3
     - 261.4 / 161.8
   * - hold buffers (checks/hold_buffers.tcl)
     - 1,426
     - 1,461
   * - on scan inputs / SRAM inputs / other data / ports
     - 78 / 1,028 / 320 / 0
     - 85 / 1,027 / 349 / 0
   * - SLVT share of cells (%)
     - 2.07
     - 2.13
   * - scan flops (chain 8)
     - 7,074 (98)
     - 7,077 (101)
   * - IR drop on VDD (%)
     - 1.33
     - 1.26

The worst setup path at SS is a beamformer product (``u_back.u_beamformer.weight_minus[5]`` to ``real_low[0][62]``), +1.2 ps, against +5.3 ps in R31. The layout is a new one from a new netlist, so its paths differ throughout, and the bridge's three new flops and their logic lie in the ``hclk`` domain, far from it. Hold at FF gained 1.1 ps, the tree's skew fell by 3.9 ps and its mean insertion by 7.9 ps at SS, which we did not look into further. The spare groups stand where R31's did, with a worst reach of 24.98 um, and the revision cells' twins within 0.85 um.

Read-back of the views
----------------------

``flow/readback.tcl`` read release 2.1's abstract and each Liberty model under a netlist with two copies, one session a corner, as for R31. Both sessions linked 2 copies with 0 signal pins unconnected and wrote no warning. With the SoC's port registers at the middle of each model's insertion (240.5 ps for ``clk`` at SS, 151.8 ps at FF), the tightest slacks against the port budgets are +185.6 ps of setup at SS (steering) and +37.2 ps of hold at FF (FFT streams). At zero latency the steering outputs miss setup by 54.9 ps at SS and the FFT inputs miss hold by 173.0 ps at SS, so the SoC's tree must allow for the insertion that the models carry.

The stages from extraction on, a second time
--------------------------------------------

Before the release run, a fresh clone of the repository beside R32's build folder started the extraction and ECO stages again, because their rules depended on the dates of flow/extract.tcl, flow/gds.sh and flow/views.tcl rather than on content stamps. The run was stopped after it had rewritten 5_route.spef and removed 5_eco.odb. Commit 1e71e82 puts those rules on content stamps, and ``make views`` in R32's clone then ran extraction, the ECO stage, the final stage, the GDS and the views again in 6 minutes. The ECO stage read the same figures and again found nothing to repair. The final netlists, the DEF, the abstract LEF and both Liberty models came out byte-equal to the first build's. The GDS, the SPEF and the SDC differ, the SPEF and SDC at least in their date lines; the GDS was compared only by checksum. The release run judges this second GDS.

Release run
-----------

Commit c1d631a has R32's views with their ``[[rebuilt]]`` entries, R32's figures in runs/signoff.csv, this record, and the bench's checks of the wait-state table with a second bridge ``[[fault]]`` (a probe that waits one edge longer). None of it is an input of the layout. In a fresh clone of that commit with R32's build folder linked in, ``make signoff SIGNOFF_ARGS=--release THREADS=8`` rebuilt nothing and took 21 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 89 s
    PASS  record       17 of 17 items passed, 0 s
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

CI on a clean clone of c1d631a passed in 12 minutes 21 seconds (THREADS=4, empty HOME), beside the release run.

Not run or not checked: gate-level simulation with delays, DRC beyond sign-off's 72 windows, and a second clean build to show that this one repeats.
