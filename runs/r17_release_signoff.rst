R17: make signoff from a clean checkout, release flow
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit bad9613, with an empty build folder, as one command: the clock tree of R12, the fitted wire RC of R13, both repair rounds at global route and the ECO stage of R16's fixes. Before the views stage ran, the clone was brought to commit 6ecd638, whose only change to the flow is the router patches in flow/views.tcl (R16), so every stage up to the GDS ran as committed at bad9613. It took 110 minutes::

    ECO: setup -4.2 -> 13.4 ps, hold 9.2 -> 10.6 ps (hold target 6 ps)
    PASS  slack        42 of 42 items passed, 275 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    CHECK lef_abstract PASS
    CHECK floorplan PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS

The lock was not applicable in the clone, which has no locked folder beside it, and the record check wrote runs/signoff.csv instead of comparing. Both are judged by the release run on this database (runs/README.rst).

The ECO stage repaired on the extracted wires: 21 setup endpoints below zero (worst −4.2 ps) were closed by resizing 22 cells, 53 nets lost their wires, and the first routing round ended clean. Extracted again, setup came to +13.4 ps and hold to +10.6 ps. The router met no pin without access point in this round.

.. image:: img/r17_final.png

Before and after
----------------

R15 is R11's flow from a clean checkout (the same design as R11). Sign-off's figures unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R17
   * - clock skew in ``clk``, SS (ps)
     - 74.1
     - 54.2
   * - mean insertion of ``clk``, SS / FF (ps)
     - 257.5 / 150.2
     - 263.7 / 159.0
   * - mean insertion of ``hclk``, SS / FF (ps)
     - 81.9 / 46.6
     - 83.3 / 47.4
   * - skew in ``clk``, SS / FF, placement parasitics (checks/clock_skew.tcl)
     - 68.8 / 36.5
     - 50.9 / 38.0
   * - clock tree cells (tree, SRAM and gate taps, delay buffers)
     - 536
     - 748
   * - hold buffers (at the clock tree / at routing)
     - 9,370 (4,949 / 4,421)
     - 6,367 (4,237 / 2,130)
   * - placed cells
     - 79,426
     - 76,045
   * - cell area (um²)
     - 9,935.7
     - 9,678.7
   * - setup slack, SS (ps)
     - +12.4
     - +13.4
   * - hold slack, FF, worst of all (ps)
     - +7.2
     - +5.4, at the ``scan_in[5]`` port
   * - hold slack, FF, register to register (ps)
     - +7.2
     - +10.6
   * - clock power / total power in the workload (mW)
     - 4.25 / 66.61
     - 4.60 / 66.59
   * - static IR drop, VDD
     - 1.25%
     - 1.33%
   * - SLVT share (checks/vt_mix.tcl)
     - 2.09%
     - 2.34%

The tree and hold work took a third of the hold buffers and 3,381 cells out, and moved the skew from 74 to 54 ps. It did not reach the aim of 30 ps. The ungated tree alone spreads over about 30 ps at SS, later at the west edge behind the memory band than in the middle (R12), and a clock gate's registers land within about 11 ps of their target, one delay buffer's half step, before the drive trim. The clock gates' tap and delay buffers cost 0.35 mW of clock power.

Worst paths
-----------

Setup at SS, functional mode (``clk``), +13.4 ps::

    Startpoint: u_back.u_loop.step[3]$_SDFFE_PN0P_
    Endpoint: u_back.u_loop.integrator_old[0][52]$_DFFE_PP_
         0.2791 ^ u_back.u_loop.step[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         1.1404   data arrival time
         1.1985 ^ u_back.u_loop.integrator_old[0][52]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        -0.0280    1.1705   clock uncertainty
        -0.0167    1.1538   library setup time
         0.0134   slack (MET)

Hold at FF, functional mode. The worst is the path from ``scan_in[5]`` with its minimum input delay of zero against the mean clock arrival, the next the FFT inputs; the worst between registers is +10.6 ps (sign-off's slack table)::

    slack min hold 0.005395  .../g_tap[1].g_part[0].operand[14]$_DFF_P_/SI  scan_in[5]
    slack min hold 0.006619  u_front.u_quad3.u_stream_in.port_data[16]$_DFF_P_/D  fft3_data[16]
    slack min hold 0.010614  u_front.u_quad1.u_interp.g_tap[1].g_part[1].operand[3]$_DFF_P_/D  u_front.u_quad1.estimate[3]$_DFF_P_/QN

``hclk`` on its own: setup +789.2 ps at SS, hold +14.1 ps at FF (``u_bridge.hold_addr[9]`` to ``issue_addr[10]``).

Shift mode: setup +7,146.9 ps on ``clk`` and +7,157.8 ps on ``hclk`` at SS, hold +5.4 ps at FF (the same ``scan_in[5]`` path). The tightest bound in shift mode is ``rst_n``, which the test mode takes past the reset synchronizer, at +143.1 ps of its 941 ps bound::

    Startpoint: rst_n (input port)
    Endpoint: u_regs.ecc_corrected_count[11]$_SDFFE_PP0P_
         0.7817   data arrival time
         0.9410    0.9410   max_delay
         0.1431   slack (MET)

Through an SRAM (estimates, typical-only views): the worst read path +503.6 ps at SS, from the q1 estimate memory to its read register; the worst input +545.0 ps at SS into a symbol memory's write data; the worst SRAM input hold +11.6 ps at FF::

    slack max setup 0.503567  u_front.u_quad1.u_chan_est.word[32]$_DFFE_PP_/D  u_front.u_quad1.u_chan_est.u_ram_est.u_sram/rd_out[32]
    slack min hold  0.011559  u_front.u_quad1.u_chan_est.u_ram_est.u_sram/addr_in[0]  u_front.u_quad1.u_chan_est.sram_addr[0]$_SDFF_PN0_/QN

Tightest clock crossing: the bridge's request into its synchronizer, +770.2 ps of the 941 ps bound::

    Startpoint: u_bridge.request$_SDFFE_PP0P_ (clocked by hclk)
    Endpoint: u_bridge.u_req_sync.meta$_SDFF_PN1_ (clocked by clk)
         0.1481   data arrival time
         0.9183   data required time
         0.7702   slack (MET)

Not checked in this run: a top-level route over the abstract, flat timing of two copies at a top, and any corner beyond the kit's SS, TT and FF with its single RC corner. DRC ran on 72 of the die's 360 windows, as sign-off draws them.

Release run
-----------

At commit 5b775ec, which adds R17's views under ``views/`` with their ``[[rebuilt]]`` entries and R17's figures in runs/signoff.csv, ``make signoff SIGNOFF_ARGS=--release`` ran in the working copy on R17's build folder. Every stage's inputs had the content that R17 built from, so make rebuilt nothing and ran the sign-off command under the release bars, then the own checks, in 15 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 30 passed; not applicable: frozen, antenna, levels, faults
    CHECK lef_abstract PASS
    CHECK floorplan PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS
