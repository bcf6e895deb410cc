R25: release 1.1, make signoff from a clean checkout
====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 132e8a2, with an empty build folder, as one command: R20's third clock tree and scan order, hold repair with the kit's delay cells (R23), a hold margin of 12 ps at global route, and the ECO stage that reads port hold as sign-off does and repairs slew and capacitance. It took 137 minutes, with other builds sharing the machine for most of it::

    ECO: pass 1 reads setup 8.3 ps, hold 7.8 ps (7.8 ps with both corners), 12 slew or capacitance misses on 5_route.spef (hold target 6 ps)
    ECO: pass 1: 1 cells added, 0 resized or moved, 0 removed
    ECO: round 1 stopped on 1 pins without access point
    ECO: pass 1 routed clean in round 2
    ECO: pass 2 reads setup 8.6 ps, hold 7.8 ps (7.8 ps with both corners), 0 slew or capacitance misses on 5_eco_pass1.spef (hold target 6 ps)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    CHECK lef_abstract PASS
    CHECK floorplan PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS
    CHECK hold_buffers PASS

Through detailed routing the build equals R23's: the tree-stage database byte for byte, and the DEF written from the routed database byte for byte, so three clean builds (R23, R25 and R24 from R23's tree stage) routed alike. The ECO stage split the 61-load net of R23's slew miss with one buffer, and the router's first round stopped on one pin without access point, whose net lost its wires and routed clean in the second round.

.. image:: img/r25_final.png

Before and after
----------------

Sign-off's figures unless marked. Insertion and skew are taken over the 6,922 register clock pins of ``clk`` and the 100 of ``hclk`` in sign-off's timing, and include the SDC's driving cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 1.0)
     - R25 (release 1.1)
   * - skew in ``clk``, SS / FF (ps)
     - 54.2 / 38.4
     - 36.3 / 21.9
   * - insertion of ``clk``, SS, min / mean / max (ps)
     - 237.3 / 263.7 / 291.5
     - 253.1 / 270.4 / 289.4
   * - insertion of ``clk``, FF, min / mean / max (ps)
     - 138.6 / 159.0 / 177.0
     - 156.0 / 168.5 / 177.9
   * - insertion of ``hclk``, SS / FF, mean, and skew (ps)
     - 83.3 / 47.4, 8.6 / 8.0
     - 89.2 / 51.8, 8.0 / 7.2
   * - skew in ``clk``, SS / FF, placement parasitics (checks/clock_skew.tcl)
     - 50.9 / 38.0
     - 30.6 / 20.8
   * - clock tree cells (tree, SRAM and gate taps, delay buffers)
     - 748
     - 857
   * - hold buffers (checks/hold_buffers.tcl)
     - 6,367
     - 1,572
   * - on scan inputs / SRAM inputs / other data / ports
     - 3,258 / 2,195 / 914 / 0
     - 91 / 1,052 / 429 / 0
   * - placed cells
     - 76,045
     - 71,435
   * - cell area (um²)
     - 9,678.7
     - 9,357.2
   * - setup slack, SS (ps)
     - +13.4
     - +8.6
   * - hold slack, FF, worst of all (ps)
     - +5.4, at ``scan_in[5]``
     - +7.8, an SRAM's write data
   * - hold slack, FF, worst at a port (ps)
     - +5.4, ``scan_in[5]``
     - +9.1, ``fft2_last``
   * - hold slack, FF, register to register (ps)
     - +10.6
     - +7.8
   * - clock power / total power in the workload (mW)
     - 4.60 / 66.59
     - 4.22 / 65.89
   * - wire length (um)
     - 317,715
     - 318,892
   * - static IR drop, VDD
     - 1.33%
     - 1.24%
   * - SLVT share (checks/vt_mix.tcl)
     - 2.34%
     - 2.60%

R17's ``hclk`` skew and FF insertion extremes of ``clk`` are from its sign-off folder as given in doc/integration.rst at release 1.0. The hold buffers fell by three quarters, the cells by 4,610 and the area by 321.5 um², and power by 0.70 mW, of which 0.38 mW in the clock network. Skew fell from 54.2 to 36.3 ps, short of the aim of 30 ps. The tree stage's own estimate read 30.6 ps at SS, and the extracted wires add about 6 ps, since the tree is balanced on estimated wires. Mean insertion rose by 6.7 ps at SS and 9.5 ps at FF, against the aim of falling below R17's. Its cause was not measured apart. The new tree narrows the spread mostly from below, delaying early leaves towards the latest (the earliest register moved from 237.3 to 253.1 ps at SS while the latest fell by 2.1 ps), and the 23 clock gates' taps still lift the ungated target by about 30 ps (R20). Hold between registers is now the binding hold figure at +7.8 ps, on the SRAM write data, with 6 ps kept for flat timing at the top.

Worst paths
-----------

Setup at SS, functional mode (``clk``), +8.6 ps::

    Startpoint: u_back.u_loop.step[0]$_SDFFE_PN0P_
    Endpoint: u_back.u_loop.integrator_old[0][48]$_DFFE_PP_
         0.2940 ^ u_back.u_loop.step[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         1.1416   data arrival time
         1.1888 ^ u_back.u_loop.integrator_old[0][48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        -0.0280    1.1608   clock uncertainty
        -0.0226    1.1503   library setup time
         0.0086   slack (MET)

Hold at FF, functional mode, +7.8 ps, into an SRAM's write data (the SRAM's clock arrives 45 ps after its register's, and the SRAM asks 50 ps of hold)::

    Startpoint: u_front.u_quad0.u_sym_buf.u_ram_sym.wdata[38]$_DFF_P_
    Endpoint: u_front.u_quad0.u_sym_buf.u_ram_sym.u_sram
         0.1452 ^ u_front.u_quad0.u_sym_buf.u_ram_sym.wdata[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         0.2469   data arrival time
         0.1901 ^ u_front.u_quad0.u_sym_buf.u_ram_sym.u_sram/clk (fakeram_256x128)
         0.0080    0.1981   clock uncertainty
         0.0500    0.2392   library hold time
         0.0078   slack (MET)

At the ports, the worst hold is +9.1 ps from ``fft2_last`` and +19.0 ps from ``scan_in[2]`` (sign-off's per-endpoint slacks). ``hclk`` on its own: setup +722.1 ps at SS (from ``hresetn``), hold +10.9 ps at FF (``u_bridge.resync`` to ``hold_addr[4]``). Shift mode: the tightest setup is the ``rst_n`` bound at +142.6 ps at SS, and hold is +7.8 ps at FF, the same SRAM path.

Release run
-----------

The abstract LEF and both Liberty models of R25 were copied to ``views/``, the ``[[rebuilt]]`` entries put back in signoff/calpe_mpt.toml and R25's figures into runs/signoff.csv. ``make signoff SIGNOFF_ARGS=--release`` then ran in the working copy on R25's build folder, with every other file as committed at 132e8a2. Make rebuilt nothing, and the sign-off command under the release bars and the own checks took 18 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calpe_mpt: 30 passed; not applicable: frozen, antenna, levels, faults
    CHECK lef_abstract PASS
    CHECK floorplan PASS
    CHECK scan_shift PASS
    CHECK reset_x PASS
    CHECK vt_mix PASS
    CHECK clock_skew PASS
    CHECK hold_buffers PASS

These files and this record are committed as release 1.1's second commit.

Not checked in this run: a top-level route over the abstract, flat timing of two copies at a top, reading release 1.1's views back under a two-copy netlist (R18 did so for release 1.0), and any corner beyond the kit's SS, TT and FF with its single RC corner. DRC ran on 72 of the die's 360 windows, as sign-off draws them.
