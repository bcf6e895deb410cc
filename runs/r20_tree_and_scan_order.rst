R20: clock tree trials and scan order on R17's placement
=========================================================

R17 signed off with 54.2 ps of skew in ``clk`` at SS, 263.7 ps of insertion at SS and 159.0 ps at FF, and 6,367 hold buffers, 3,258 of them ending on scan inputs. These trials ran the tree stage (flow/cts.tcl) from R17's placement at 4 threads, each judged on the legalized and repaired tree-stage database. Every figure here is an estimate on placement parasitics. The tree that came out best is taken through routing and extraction in R21 and through sign-off in R23 and R25.

Where R17's skew arose
----------------------

R12's best trial read 35.7 ps at the tree stage and R17's final database 50.9 ps, which looked like 15 to 18 ps added after the tree. One script timed R17's 6,922 register clock pins of ``clk`` on every saved database:

.. list-table::
   :header-rows: 1

   * - R17 database
     - SS min / mean / max (ps)
     - SS skew
     - FF skew
   * - tree stage, before repair
     - 307.3 / 335.5 / 365.2
     - 57.9
     - 42.1
   * - tree stage, after repair
     - 305.7 / 333.7 / 363.4
     - 57.7
     - 41.0
   * - global route
     - 305.7 / 333.8 / 363.5
     - 57.7
     - 41.0
   * - final, estimated wires
     - 307.3 / 335.5 / 365.2
     - 57.9
     - 42.1
   * - final, extracted wires
     - 256.2 / 286.3 / 317.8
     - 61.7
     - 38.2
   * - sign-off
     - 237.3 / 263.7 / 291.5
     - 54.2
     - 38.4

No step after the tree moves the spread by more than 0.2 ps, and per pin sign-off's latency follows the tree-stage estimate as 0.889 × estimate − 32.9 ps within 2.9 ps (one standard deviation). The tree as written carries the whole spread. R12's 35.7 ps was a different tree on R11's placement, read right after balancing.

Causes in R17's tree:

- The port's driving cell (the SDC's BUFx2) reached the root buffer at (106.3, 73.4) um only after 76 ps.
- The west half of the ungated tree arrived 20 to 25 ps after the east. Its level-one net carried 8 of the 23 clock-gate taps, each a BUFx12f of 2.26 fF, so its next stage took 48 ps against 34 ps in the east. Those taps also pushed the ungated target from 261 to 313 ps.
- Upper-tree buffers stand in the 2 um gaps between memory columns, so the trunk to the west edge runs over the memories on M4 and M5.
- Wide spacing was on the root nets only (54 of 775 clock nets), and 9,530 um of the routed clock wire is on M2 and M3 against 4,507 um on M4 and M5.
- Early leaves took one 22 ps delay buffer, coarser than the spread it corrects, and one datapath register hung on a net two levels up.

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree stage, after repair
     - R17
     - T1
     - T2
     - T3
   * - SS min / mean / max, skew (ps)
     - 305.7 / 333.7 / 363.4, 57.7
     - 286.3 / 313.4 / 349.6, 63.3
     - 290.0 / 310.2 / 329.8, 39.9
     - 304.3 / 319.1 / 335.7, 31.5
   * - FF min / mean / max, skew (ps)
     - 173.8 / 195.1 / 214.8, 41.0
     - 171.7 / 194.0 / 210.5, 38.8
     - 179.9 / 192.1 / 208.0, 28.1
     - 187.4 / 196.8 / 209.6, 22.1
   * - checks/clock_skew.tcl, SS / FF skew (ps)
     - 50.7 / 37.2
     - not run
     - not run
     - 30.3 / 20.2
   * - clock buffers
     - 739
     - 735
     - 708
     - 848
   * - hold slack (ps) / hold buffers after the stage
     - +6.1 / 4,237
     - +8.7 / 4,415
     - +7.9 / 4,338
     - +5.6 / 4,405

All rows but the own check use the kit's M5 wire RC for the clock, as checks/clock_skew.tcl does, so that the trials compare with R17.

- T1: a BUFx24 beside the ``clk`` pin ahead of the root, the 62 trunk BUFx12f swapped to BUFx24 (same input load, twice the drive), long gate taps as BUFx12 (half the load of a BUFx12f), wide spacing on the upper half of the tree (``-apply_ndr half``), clock wire RC fitted to R17's extracted trunk (86 nets on M4 and M5, 28.2 ohm/um with vias, 0.119 fF/um), and each register leaf's own buffer resized towards the target in steps of 1 to 15 ps (BUFx2 to BUFx16f, slew held to 70 ps at SS). It failed on a fault of the trim: it resized a buffer that also fed ten leaf buffers, which made half of the datapath group 20 ps late.
- T2: the trim leaves such mixed nets alone, and early leaves are delayed after the gates are balanced, in front of the registers only where a net also feeds tree buffers.
- T3: early leaves from 11 ps on, and the early-leaf step and the trim run twice.

T3 went into the flow. Its insertion by the own check falls at SS (mean 308.9 to 295.8 ps) and rises 1.6 ps at FF. Worst clock-pin slew rose from 39.3 to 51.5 ps at TT (estimate), under the 60 ps limit. The taps still lift the ungated target by about 30 ps. A shared tap buffer per net would cut that and was not tried.

Scan order
----------

flow/scan_order.tcl orders each chain again once the tree is built: the flops of one clock leaf in a row, and each hop between leaves from the latest leaf left to an earlier one, within 4 ps of the latest, choosing the least wire plus 10 um for each ps of skew. Skew is read at FF below the two leaves' last common tree pin, as hold sees it with the common path removed. The chains keep their flops, ports and domains, and no chain ends on a synchronizer's first stage. The order file is written by tracing each chain from its ``scan_in`` port, at placement (where it equals R17's byte for byte) and again after the reorder.

On R17's tree, the same tree for both orders:

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 order
     - New order
   * - chain wire between flops / to and from ports (um)
     - 15,032 / 2,139
     - 18,002 / 2,289
   * - leaf changes along the chains
     - 2,977
     - 539
   * - scan-input hold below 20 / 16 / 10 / 0 ps, tree stage before repair
     - 4,574 / 2,600 / 950 / 351
     - 3,805 / 1,304 / 28 / 4
   * - hold buffers at the tree stage (on scan inputs)
     - 4,237 (1,461)
     - 3,399 (45)
   * - hold buffers after global route (on scan inputs)
     - 6,367 (3,258)
     - 4,864 (1,028)
   * - setup before repair at global route, WNS / TNS (ps)
     - −34.8 / −2,654
     - −40.7 / −5,150
   * - setup / hold / cells after global route
     - +5.1 / +16.0 / 76,045
     - +5.0 / +16.0 / 74,591

Two flops on one leaf keep about 15.6 ps of scan-input hold at FF whatever the order, just under the 16 ps margin at global route, which is why 1,028 scan-input buffers remained. With the margin at 12 ps (R21, R22) those hops need none. Ordering by skew within a leaf as well cost 2,450 um more wire for 89 fewer endpoints under 16 ps and was dropped. The first flop of two chains started on a late leaf, so their ``scan_in`` ports read −58.8 and −37.0 ps of hold before repair, which the tree stage repaired on the port side.

The shift check now loads a distinct value into each flop and checks every flop's state after each shift edge against the order file. It passed on R17 with its own file and on the new order with the new file, and failed on R17 with chain 3's positions 100 and 101 swapped in the file (947 flop states wrong, while ``scan_out`` stayed right) and on the new netlist with R17's file (every chain).

Not run in this record: routing, extraction or sign-off of T3 or of the new order (see R21 and R22).
