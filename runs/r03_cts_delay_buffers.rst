R03: clock tree and the delay buffers on the register tree
===========================================================

flow/cts.tcl on the R02 placement (no scan). The SRAM clock pins are taken off the net before the tree and joined afterwards to the nearest leaf of the register tree (between 5.5 and 18.9 um away).

Before repair the slack was −100.6 ps. The worst path showed four delay buffers ahead of the ungated register tree, which put its registers about 95 ps after those behind the loop filter's clock gate::

    35.2   94.6 ^ delaybuf_15_clk/Y (BUFx12f_ASAP7_75t_L)
    22.2  116.8 ^ delaybuf_16_clk/Y (BUFx12f_ASAP7_75t_L)
    22.2  139.1 ^ delaybuf_17_clk/Y (BUFx12f_ASAP7_75t_L)
    20.5  159.5 ^ delaybuf_18_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
    385.4 ^ u_back.u_loop.step[1]$_SDFFE_PN0P_/CLK      (launch, ungated)
    1231.0 ^ u_back.u_loop.gain_product_low[23]$_DFF_P_/CLK  (capture, gated, 290 ps after the edge)

The tree builder counts the 23 clock gates as macro sinks and delays the register tree to match its estimate of the gated branches, which came out shorter once built. Fix: the stage removes the delay buffers ahead of each register tree's root. The slack before repair then rose to −32.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Delay buffers kept
     - Removed, before repair
     - Removed, after repair
   * - setup WNS / TNS (ps)
     - −100.6 / −12,620
     - −32.1 / −1,497
     - +1.8 / 0
   * - hold WNS (ps)
     - −124.2
     - −89.6
     - +7.5
   * - cells
     - 68,166
     - 68,162
     - 73,923 (5,762 hold buffers)

Left open: the gated branches of the interpolators now arrive up to 133 ps after the register tree (report_clock_skew), which the hold repair pays for in buffers. A balanced tree would need fewer.
