R22: SRAMs clocked ahead of their registers
===========================================

R21 left 2,809 of its 3,644 hold buffers on the SRAM inputs, because each SRAM was clocked about 50 ps after the registers that write it and needs 50 ps of hold on top, while every SRAM path kept over 500 ps of setup at SS. Two ways of clocking the SRAMs earlier were tried on R21's placement, with the rest of the flow as in R21.

Trials
------

- R22, ``make signoff`` from a clean clone of commit 94a1b1c (stopped during detailed routing, see below): each SRAM's clock buffer (BUFx8) beside its clock pin, driven from the branch two levels above its nearest register leaf instead of the leaf's own feed. The same tree stage had run before at 4 threads from R21's placement and gave a byte-equal database.
- A third trial of the tree stage only, at 4 threads: the SRAM's buffer (BUFx16f) placed beside the upper tree buffer that drives the branch, so that the long wire to the SRAM hangs on the SRAM's own buffer and not on the branch.

.. list-table::
   :header-rows: 1

   * - Tree stage, after repair
     - R21
     - R22
     - third trial
   * - hold buffers (SRAM inputs, other data, scan inputs)
     - 3,442 (2,801, 573, 68)
     - 1,850 (713, 1,069, 68)
     - 4,107 (3,245, 782, 80)
   * - skew in ``clk``, SS / FF (checks/clock_skew.tcl, ps)
     - 30.2 / 20.2
     - 92.9 / 67.4
     - 50.2 / 40.6
   * - insertion mean in ``clk``, SS / FF (ps)
     - 295.8 / 183.3
     - 334.4 / 207.5
     - 312.6 / 192.5
   * - sum port registers from the mean, SS (ps)
     - −10.0
     - −32.1
     - −15.0
   * - cells / area (um²)
     - 73,103 / 9,421.7
     - 71,838 / 9,338.4
     - 74,110 / 9,494.8
   * - setup / hold WNS (ps)
     - +1.3 / +8.6
     - +1.2 / +8.2
     - +2.1 / −0.6

R22 cut the SRAM-input buffers by three quarters, and the earlier SRAM outputs cost about 500 buffers on the paths out of the SRAMs, but it tapped two SRAMs from the root net and six from level-two nets, up to about 100 um away. That loaded the upper tree: the registers' skew rose from 30 to 93 ps, and the sum port registers fell 32 ps from the mean arrival, outside the specification's 30 ps, so checks/clock_skew.tcl fails on it. At global route R22 had 72,302 cells and 9,381.4 um² with setup +3.9 ps and hold +12.0 ps. It was stopped in detailed routing, since it could not pass the own checks. The third trial kept the branches' load light, but the SRAM's own buffer then drove the long wire, the SRAMs arrived later than in R21, and both skew and hold buffers grew.

Outcome
-------

The flow went back to R21's tree (commit 4db5514). The SRAM inputs still need about 100 ps of delay at FF each, and R23 met the hold-buffer goals by giving that delay in fewer cells, with the kit's delay cells, rather than by clocking the SRAMs earlier. Clocking them earlier needs a branch of its own from the root, balanced to a target ahead of the registers, which the balance script does not yet build; that was not tried here.
