R12: clock tree trials on the R11 placement
============================================

The clock tree stage alone, started from the R11 placement (build of commit 627b741) with variants of flow/cts.tcl, each judged by the clock arrival at every register and SRAM clock pin of ``clk`` at SS with placement parasitics, right after the tree and before timing repair. Skew here is the spread between the earliest and latest of the 6,930 sinks. Sign-off's ``clock_skew_ns`` for R11 was 74.2 ps, the same measure on extracted wires, so the estimate follows it closely.

Cause
-----

The tree builder splits the clock in two: the 23 clock gates go on a tree of their own as macro sinks, and the 4,888 ungated registers on another. It then inserts delay buffers on both to balance them against its own estimate of each gate's subtree::

    [INFO CTS-0011]  Clock net "clk" for macros has 23 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4888 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
    [INFO CTS-0036]  inserted 15 delay buffers

That estimate was wrong gate by gate. Traced at SS, the q0 word gate got three delay buffers (about 70 ps) and came out the latest of all gates, and the loop filter's data path gate got none:

    130.9 delaybuf_12_clk/A
    178.2 delaybuf_11_clk/A
    240.3 delaybuf_9_clk/A
    276.2 u_front.u_quad0.u_sym_buf.u_word_gate.u_icg/CLK
    ...
    214.1 u_back.u_loop.u_datapath_gate.u_icg/CLK

The clock gates reach their pins between 214 and 287 ps, clustered four at a time over up to 168 um, and their registers between 316 and 378 ps. R11 took out the delay buffers ahead of the register tree by name, which left the ungated registers at 305 to 342 ps and the gated ones up to 36 ps later. Each gate's own subtree takes 70 to 150 ps from its clock pin (the gate itself about 40 ps, an x1 RVT cell driving a BUFx12f).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Ungated (ps)
     - Gated, group means (ps)
     - Spread, all sinks (ps)
     - Cells after repair
   * - R11 tree (builder, delay buffers ahead of the register tree removed)
     - 305 to 342
     - 319 to 377
     - 73.0
     - 74,850
   * - builder as is, ``-balance_levels``
     - 362 to 403
     - 322 to 377
     - 84.6
     -
   * - ``-delay_buffer_derate 0`` (still inserted 16 delay buffers)
     - 364 to 401
     - 322 to 380
     - 82.6
     -
   * - ``-macro_clustering_size 1 -macro_clustering_max_diameter 20``
     - the builder stopped (signal 11 in ``TritonCTS::writeClockNetsToDb``)
     -
     -
     -
   * - ``-no_insertion_delay``: one tree, gates as plain sinks
     - 270 to 300
     - 371 to 436
     - 171.2
     -
   * - one tree, each gate fed from an upper tree net at the gate
     - the long tap wires loaded the trunk; gated groups at 336 to 416
     -
     -
     -
   * - one tree, tap buffers beside an upper tree buffer
     - 291 to 325
     - 261 to 352
     - 98.9
     -
   * - as above, gates upsized to ICGx2 LVT, taps by distance, target measured again after each move
     - 291 to 328
     - 302 to 333
     - 43.7
     - 73,345
   * - as above, sink clusters of 16 within 20 um
     - 286 to 348
     - 296 to 338
     - 63.0
     - 74,150
   * - wire RC fitted to the extraction (R13), target at three quarters of the ungated arrivals
     - 276 to 312
     - 285 to 315
     - 40.8
     - 73,554
   * - target at nine in ten, early leaves delayed
     - 281 to 308
     - 293 to 327
     - 48.3
     - 73,447
   * - delay buffers taken as 22 ps (15 overshot)
     - 281 to 308
     - 293 to 315
     - 35.5
     - 73,454
   * - drive of the last buffer ahead of each gate trimmed
     - 279 to 309
     - 291 to 313
     - 35.7
     - 73,459

The last trial's log::

    clock balance: 4896 ungated sinks, target 260.4 ps
    clock balance: target 283.4 ps, 19 taps moved up
    ...
    clock balance: target 296.8 ps, 0 taps moved up
    clock balance: 175 early register leaves delayed
    clock balance: round 1 added 19 delay buffers
    clock balance: one delay buffer moves 22.7 ps

Fix
---

flow/cts.tcl builds one tree for registers and gates (``-no_insertion_delay``), so the builder inserts no delay buffers and nothing is taken out afterwards. flow/clock_balance.tcl then feeds each gate from a tap buffer of its own, placed beside a tree buffer further up and taking that buffer's input, at the lowest level whose arrival leaves the gate's subtree time to reach the target. The target is the arrival that nine in ten ungated sinks reach, since the ungated tree can't be made earlier. Groups still late move up a level at a time, register leaves more than half a delay buffer early get one ahead of their driver, early groups get delay buffers ahead of their gate, and the drive of the last buffer ahead of each gate is chosen from BUFx2 to BUFx12f for what is left. The gates are swapped to ICGx2 LVT. The full flow from synthesis with this tree is R16.

What is left: the ungated tree itself spreads over about 30 ps, later at the west edge behind the memory band and in the south-west corner than in the middle, and the taps load the upper tree nets, which moves the ungated target from 260 to 297 ps. A delay buffer moves a group by 22 ps, so a group lands within about 11 ps of the target before the drive trim. The estimate of 36 ps is above the aim of 30 ps. Hold buffers at the tree stage fell from 4,990 (R11) to about 3,400.

Not checked in these trials: routing, extraction and sign-off. Their figures rest on placement parasitics at SS only.
