R02: first placement, without scan
==================================

An exploration run of flow/place.tcl on the TAPS 2 netlist with the scan scripts left out (build folder x2, from commit 19c8e66 and the first stage scripts), to judge timing and the floorplan before the scan scripts existed.

.. image:: img/place_noscan.png

Timing at SS with ideal clocks was nearly met, the worst path being the loop filter's shared gain multiplier::

    u_back.u_loop.step[1]$_SDFFE_PN0P_/CLK -> u_back.u_loop.gain_product_low[23]$_DFF_P_/D
    -1.2   slack (VIOLATED)

The electrical report showed 388 slew violations of up to 10 ns at the interpolator partial-product registers::

    u_front.u_quad1.u_interp.partial_low[0][9]$_DFF_P_/D  320.00 10011.46 -9691.46 (VIOLATED)

Synthesis leaves one tie cell of each kind (hilomap -singleton), and at TAPS 2 many multiplier inputs are constant, so one TIELO cell drove constants across the die. Constant nets are not timed, which is why the slack did not show it. Fix: the placement stage now removes the synthesis buffers and runs repair_tie_fanout for both tie cells before global placement (541 TIELO and 6 TIEHI cells in the next run), and buffers every port.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup WNS / TNS (ps)
     - −1.2 / −1.2
   * - hold WNS (ps, SS, ideal clocks)
     - −12.0
   * - cells / cell area (um²)
     - 67,625 / 8,366
