R21: the new tree and scan order routed and extracted
======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 1843b13 with an empty build folder: T3's clock tree and the scan order of R20, the ECO stage that reads port hold as sign-off does, a hold margin of 12 ps at global route, and every tool with address-space randomization off. The run was stopped on purpose once the routing stage had been extracted, at the start of the ECO stage, because its tree-stage figures had already shown where the hold buffers came from (below), and the change that followed went into R22, which needed the memory for its own detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Area (um²)
   * - tree, before repair
     - −50.9
     - −49.9
     - 69,596
     - 9,163.0
   * - tree, after repair
     - +1.3
     - +8.6
     - 73,103
     - 9,421.7
   * - global route, after both repair rounds
     - +4.8
     - +6.6
     - 73,501
     - 9,461.3
   * - detailed route, extracted
     -
     - +2.9
     -
     -

Global route had no overflow, and detailed routing ended with no violation after 320,051 um of wire (R17: 317,715 um). The placement equalled R17's byte for byte.

Hold buffers by endpoint class (checks/hold_buffers.tcl):

.. list-table::
   :header-rows: 1

   * - Database
     - Scan input
     - SRAM input
     - Other data
     - In all
   * - R17, final
     - 3,258
     - 2,195
     - 914
     - 6,367
   * - R21, tree stage
     - 68
     - 2,801
     - 573
     - 3,442
   * - R21, routed
     - 117
     - 2,809
     - 718
     - 3,644

The scan order took the scan-input buffers from 3,258 to 117, and the 12 ps margin left global route only 202 buffers to add. Most buffers now sit on the SRAM inputs and are inserted at the tree stage, before any margin of the routing stage applies. The worst hold path before the tree stage's repair shows why::

    u_front.u_quad0.u_sym_buf.u_ram_sym.wdata[75]$_DFF_P_/CLK   165.1 (gated register clock, FF)
    u_front.u_quad0.u_sym_buf.u_ram_sym.u_sram/clk               215.8
    library hold time                                             50.0
    slack (VIOLATED)                                             -49.9

The SRAM hung one buffer below the feed of its nearest register leaf and so arrived 51 ps after the register that writes it, and it needs 50 ps of hold on top. Setup into and out of every SRAM kept 532 ps or more at SS on the same database, so the SRAMs can be clocked well ahead of their registers. R22 takes each SRAM's clock from two levels above its nearest leaf.

Hold residual on the new tree
-----------------------------

R13's comparison (global-route estimate against the extracted wires, FF, every hold endpoint below 40 ps in either view) was run again on this routed design, whose clock wires are those of the new tree:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Mean (ps)
     - 1st percentile
     - Worst
   * - scan input
     - 6,920
     - −0.89
     - −3.79
     - −15.06
   * - SRAM input
     - 704
     - −2.45
     - −6.30
     - −7.06
   * - other data
     - 2,294
     - −1.31
     - −9.47
     - −11.31
   * - all
     - 9,918
     - −1.10
     - −6.31
     - −15.06

116 endpoints came out more than 6 ps below the estimate (R17's routed design: 111 of 9,963, 1st percentile −6.2 ps, worst −14.6 ps). The margin of 12 ps at global route, 6 ps of residual and the 6 ps that flat timing at the top loses, therefore stands as set from R17. On the extracted wires two endpoints fell below 6 ps (worst +2.9 ps, a scan input of the q1 channel estimator), which is what the ECO stage is for.

Not run: the ECO stage, the views and sign-off on this build.
