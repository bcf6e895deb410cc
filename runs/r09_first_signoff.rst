R09: first full sign-off run
============================

``signoff run signoff/calpe_mpt.toml`` on the R08 route (commit b432cc9, final stage on the routed database without the ECO, GDS by flow/gds.sh), both modes and the SS, TT and FF corners, in 17.5 minutes at six jobs. 25 checks passed and four failed::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 15 pins over; worst _109756_/A2 0.3776 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -0.00035 ns (at least 0), u_front.u_quad3.u_sym_buf.sram_addr[0]$_SDFF_PN0_/QN
               to u_front.u_quad3.u_sym_buf.u_ram_sym.u_sram/addr_in[0]; 2 of 14377 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 83.075 ps (at most 60), u_front.u_playback.unpack_select[1]$_SDFF_PN0_/CLK; 20 of 7022 pins over
    ERROR record       0 of 1 items passed (no runs/signoff.csv yet)

Among those that passed: equivalence with the synthesized netlist (scan held off), gate-level simulation of all ten runs on both netlists, crossings (82), routing with no router marker, DRC with no marker beyond the stock block's classes, LVS, the grid and static IR drop (1.32%, 9.2 mV at the typical corner), mutants and coverage.

Diagnosis and fixes, all in the next run:

- Clock slew. The 20 pins sit on two register leaves (clknet_leaf_75 and clknet_leaf_98) that also drove a symbol memory's clock pin 28.8 and 11.3 um away. The clock tree stage now gives each SRAM a BUFx8 of its own beside its clock pin, fed from the net that feeds the nearest register leaf, so it arrives with that leaf without loading it.
- Signal slew. One INVx1 drove 15 pins of the playback logic at 378 ps. The global-route estimate read it under the limit, so repair_design on global wires now keeps 25% of slew and capacitance in hand.
- Hold. Two SRAM address inputs miss by 0.35 ps at FF. Hold repair on global wires now keeps 20 ps, since the estimate read hold about 14 ps better than the extracted wires on these paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
   * - setup slack, SS (ps)
     - +10.4
   * - hold slack, FF (ps)
     - −0.35
   * - clock slew at TT, worst (ps)
     - 83.1
   * - clock skew, clk (ps)
     - 65.9
   * - power, workload (mW)
     - 66.2
   * - static IR drop
     - 1.32%
   * - cells placed / cell area (um²)
     - 75,699 / 9,658
   * - die / core area (um²)
     - 33,831 / 33,020
   * - utilization after routing
     - 55.2%
   * - SLVT share (checks/vt_mix.tcl)
     - 1.44%

The project's own checks on the same database all passed: floorplan targets on the routed design (no signal shape in the M7 reserve), scan shift through the nine chains, the four-state reset simulation, the Vt mix and the port-register skew (sum registers within 18.8 ps of the mean at SS).
