Calpe-MPT integration notes
===========================

Calpe-MPT is hardened as one flat ASAP7 macro, ``calpe_mpt``, of 231.606 x 146.070 um with eight SRAMs inside, 295 signal pins on M4 and M5 and its supply pins on M9. The SoC places two copies, one per tracked beam. The ports and registers are specified in the Calpe-MPT interface note and the function in the Calpe-MPT plan. Release 2.1 is the present base: release 2.0 (the function of release 1.2 built afresh from RTL, with spare cells and a version field set in metal, in release 1.1's outline and pins) with the register bridge's probe wait after a reset, built from RTL again. Figures here come from the release run R25 of release 1.1 (``make signoff`` from a clean checkout, SIGNOFF PASS) unless another run is named, and those that rest on the SRAMs' typical-only views are estimates. Release 2.0's own run R31 (SIGNOFF PASS) differs from R25 by 3.3 ps of setup at SS (+5.3 against +8.6 ps), 0.6 ps of hold at FF (+7.2 against +7.8 ps), 1.1 ps of mean clock arrival at SS (269.3 against 270.4 ps) and 40.0 um² of cell area (9,397.2 against 9,357.2), with the same power to 0.01 mW, so the figures of R25 stand for it except where this note gives R31's. Release 2.1's run R32 (SIGNOFF PASS) reads +1.2 ps of setup at SS, +8.3 ps of hold at FF, 261.4 ps of mean clock arrival at SS, 9,389.0 um² of cell area and 66.00 mW, and its pins and outline are release 2.0's.

Two copies
----------

Both copies take the same four FFT streams. Everything else is their own: each has its own AHB window with ``hsel``, its own ``irq``, its own sum-beam output and its own steering bus. The streams carry no back-pressure, so a copy never stalls them and the FFT engines need not know how many copies listen.

.. list-table::
   :header-rows: 1

   * - Ports
     - Between the copies
     - Note
   * - ``fft0_*`` to ``fft3_*``
     - shared nets
     - each copy must see the 376 ps input budget at its own pins, so the fanout to the second copy comes out of the SoC's part
   * - ``clk``, ``hclk``
     - shared or separate
     - no phase relation between the copies is needed
   * - ``rst_n``, ``hresetn``
     - separate for a reset of one copy alone
     - may be shared where the copies always reset together
   * - ``hsel``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - separate
     - 4 KB window each (``haddr[11:0]``), the other AHB inputs may be shared
   * - ``sum_*``, ``steer_*``
     - separate
     - the demodulator and the steering controller take one bus from each copy
   * - ``scan_*``, ``test_mode``
     - separate chains
     - ``scan_en`` and ``test_mode`` may be shared

Handover
~~~~~~~~

In a make-before-break handover, copy A tracks the old beam and copy B is brought onto the new one before A lets go. Every step is a 32-bit word write or read on B's window (registers in the interface note, section Register map):

1. Write ``CONTROL`` = 1 (``enable`` high, ``loop_run`` low). B keeps receiving and playing symbols, and its loop holds, so nothing it computes can overwrite a state word.
2. Write ``PRBS_SEED`` and ``PILOT_PHASE`` for the new beam's pilots, then ``LOOP_KP``, ``LOOP_KI`` and ``POWER_MIN``. ``PILOT_PHASE`` is an offset to B's own input phase, which software cannot read, so it is found as for a first acquisition. A write that changes B's offset restarts the warm-up of eight symbols. From release 1.2 on, a write of the offset that B already holds restarts nothing (interface note, section Pilot phase and seed).
3. Preload ``SLOPE_AZ`` and ``SLOPE_EL`` with the predicted pointing of the new beam, and ``INTEG_AZ`` and ``INTEG_EL`` with its predicted drift. With a zero error the loop adds round(v / 2^16) to θ in every update, so an integrator of 65,536·r makes the slope follow r steps per symbol once the loop runs. B's steering bus carries the preloaded slopes from its next played symbol, because every update reads both slopes for the bus even while the loop holds.
4. Wait at least eight symbols (9,216 ``clk`` cycles, 8.7 us) after the last ``PILOT_PHASE`` write, and poll ``STATUS.warm_up`` until it is low. Where the write left B's offset as it was, ``warm_up`` may already be low, and the first symbols after the write can still use estimates of the old beam, so the wait of eight symbols applies all the same. ``ERROR_AZ``, ``ERROR_EL`` and ``LOW_POWER_COUNT`` are updated during the warm-up too, so software can judge from them whether B has found the new beam.
5. Write ``CONTROL`` = 3. The loop closes from the next update on. An update already in flight takes ``loop_run`` in its cycle 8, so it may or may not be the first to run.
6. Once B's errors have settled, the SoC moves the traffic to B's sum beam and steering bus, and writes ``CONTROL`` = 0 on A. A plays the symbol it has open, then stops its sum beam and steering pulses. Its steering bus keeps the last slopes.

The preload in step 3 is safe against a loop update in flight as well: a software write between the update's read of a word and its write-back cancels that write-back (interface note, section Loop state words). Clearing ``enable`` on B for the preload would freeze its input phase while the new beam's pilots move on, which shifts the pilot alignment by the number of symbols missed, so we keep ``enable`` high.

Reset of one copy
~~~~~~~~~~~~~~~~~

The copies share only input nets: the streams and, where the SoC chooses, the clocks and the AHB inputs other than ``hsel``. A reset of one copy alone therefore has no effect on the other. The copy in reset only loads the shared nets, as it does in operation. Its own outputs behave as the interface note gives for each reset alone: after ``rst_n`` its ``sum_valid`` and ``steer_valid`` stay low, ``steer_az`` and ``steer_el`` go to zero, its slave answers ERROR on its own window and its ``irq`` falls. The steering controller must therefore not take the bus of a copy in reset as a pointing.

Placement
---------

The die is 231.606 x 146.070 um, long side east-west, with its origin at the lower left corner. The core is inset by 1.08 um on every side. The block may be placed in R0, MX, MY or R180 (both mirrors). A quarter turn would set the kept M7 columns across M7's vertical direction and put the M4 pins on the north and south edges, so R90 and R270 are not allowed.

A mirrored copy keeps its pins on their layers but changes their edges and order in the SoC's frame. MY swaps west and east, so the FFT streams enter from the east and the north and south rows run from east to west. MX swaps north and south, so the clocks and AHB pins face south, and the west and east columns run from south to north (``fft3_*`` topmost). The SRAMs' own orientations are inside the block and change nothing at its pins. The plan's pin edges hold in the block's own frame.

Signal pins are 0.24 um long and 0.024 um wide, on M4 on the west and east edges and on M5 on the north and south edges. In the block's frame their centres lie on the 0.048 um grid at 0.012 um, and M7 tracks are at 0.016 um plus multiples of 0.064 um from the west edge. In an MY copy the M5 pins and M7 tracks fall at 0.042 um and 0.038 um from the new west edge, and in an MX copy the M4 pins at 0.042 um from the new south edge. Each copy is placed so that these fall on the SoC's tracks.

Pins
~~~~

Positions are pin centres in the block's frame (R0), from the first pin of a row to its last.

.. list-table:: West edge, M4, north to south
   :header-rows: 1

   * - Pins
     - y (um)
   * - ``fft0_data[0]`` to ``fft0_data[23]``, ``fft0_last``, ``fft0_first``, ``fft0_valid``
     - 144.300 to 109.692
   * - ``fft1_data[0]`` to ``fft1_data[23]``, ``fft1_last``, ``fft1_first``, ``fft1_valid``
     - 108.348 to 73.692
   * - ``fft2_data[0]`` to ``fft2_data[23]``, ``fft2_last``, ``fft2_first``, ``fft2_valid``
     - 72.348 to 37.740
   * - ``fft3_data[0]`` to ``fft3_data[23]``, ``fft3_last``, ``fft3_first``, ``fft3_valid``
     - 36.396 to 1.740

.. list-table:: East edge, M4, north to south
   :header-rows: 1

   * - Pins
     - y (um)
   * - ``sum_data[0]`` to ``sum_data[31]``, ``sum_last``, ``sum_first``, ``sum_valid``
     - 143.964 to 74.076
   * - ``steer_el[0]`` to ``steer_el[19]``
     - 72.156 to 38.796
   * - ``steer_az[0]`` to ``steer_az[19]``, ``steer_valid``
     - 37.068 to 1.980

.. list-table:: North edge, M5, west to east
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``rst_n``, ``clk``
     - 115.548, 116.076
   * - ``hclk``, ``hresetn``, ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``
     - 128.748 to 137.868
   * - ``haddr[11]`` to ``haddr[0]``
     - 139.020 to 151.500
   * - ``hwdata[31]`` to ``hwdata[0]``, ``hready``
     - 152.652 to 189.084
   * - ``hrdata[31]`` to ``hrdata[0]``, ``hreadyout``, ``hresp``, ``irq``
     - 190.236 to 228.972

.. list-table:: South edge, M5, west to east
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``scan_en``, ``test_mode``
     - 130.428, 130.908
   * - ``scan_in[0]`` to ``scan_in[8]``
     - 131.436 to 135.420
   * - ``scan_out[0]`` to ``scan_out[8]``
     - 135.948 to 139.932

The AHB buses run from the highest bit at the west end, the others from bit 0 at the north or west end. The positions are those of the R25 database, placed by the floorplan script, and the abstract LEF of R25 carries the same centres. The floorplan has not changed since R11.

Keep-outs and routes across the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block needs no keep-out outside its outline. Inside, it keeps its own 2 um halo around each SRAM. The abstract obstructs M1 to M6 and M8 over the whole block, M7 wherever the block has metal and M9 outside the supply pins, so the SoC can route across the block only on M7, in the kept tracks:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer and direction
     - M7, vertical, from the south edge to the north edge
   * - Track pitch and first track
     - 0.064 um, x = 0.016 um (3,619 tracks)
   * - Kept tracks
     - 150k + 50 to 150k + 99 for k = 0 to 23, and 3,606 to 3,612
   * - Columns
     - 24 columns of 50 tracks, 3.2 um wide and 9.6 um apart, the first from x = 3.184 to 6.384 um, and a last column of 7 tracks from x = 230.768 to 231.216 um
   * - Count
     - 1,207 of 3,619 tracks (33.4%)

The columns come from flow/floorplan.tcl and its report for R17, and the floorplan check found no signal or supply shape in them on the routed R17 and R25 designs. In an MY copy the columns move to x' = 231.606 um − x. Above M7 the block's M8 and M9 carry its supply straps, so nothing crosses the block there.

Power
-----

VDD and VSS are pins on the M9 straps: 44 straps of each net, vertical, 1.6 um wide and from y = 1.071 to 144.999 um, every 5.2 um per net, with VDD centred at x = 1.88 + 5.2k um and VSS at x = 4.48 + 5.2k um. M8 straps of the same width and pitch run east-west beneath them. The SoC connects its grid to these straps from above.

The IR-drop figure assumes the supply fed at bumps of 16 um on a 50 um square array for each rail, 12 bumps per rail over the block, with the VSS array shifted by half a pitch in both directions. In the block's frame the VDD bumps are centred at x = 53.3 + 50i and y = 10.5 + 50j um (i = 0 to 3, j = 0 to 2), and the VSS bumps at x = 28.3 + 50i and y = 35.5 + 50j um. Each bump feeds the crossings of its net's M8 and M9 straps beneath it, which makes 99 VDD and 80 VSS feed points (listed in the sign-off configuration, section POWER).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's static drop (R17)
     - Worst point (um)
     - Left for the SoC of the specification's 2%
   * - VDD
     - 1.33% (9.28 mV of 0.70 V)
     - (6.9, 34.8), in the FFT port strip
     - 0.67% (4.72 mV)
   * - VSS
     - 0.87% (6.09 mV)
     - (6.9, 34.6), in the FFT port strip
     - 1.13% (7.91 mV)

The drop of the SoC's grid up to the feed points and the block's own drop add, so the SoC must hold its part within the last column. The block's figure is static, at the typical corner, with the workload's activity and the specification's SRAM figures (2.5 mW per symbol memory, 1.5 mW per estimate memory), and it is an estimate. It holds only for bumps at these positions. A copy that sits at another phase of the SoC's bump array, or a mirrored one (in MY the VDD bump columns land on the VSS positions), needs the drop computed again with the SoC's bump positions as the feed points. The block draws 65.9 mW in the workload in R25 (66.6 mW in R17, plan, section Power).

Clocks and resets
-----------------

``clk`` (941.176 ps) and ``hclk`` (2.5 ns) are asynchronous to each other, and there is no generated or divided clock. Every crossing between them is inside the block and ends on a two-flop synchronizer or on data held and qualified by one, so the SoC needs no timing between the two clocks at the block's pins.

Insertion delay is the arrival at the register clock pins, midway between early and late, in functional mode on extracted wires. It includes the SDC's driving cell at the clock pin, about 49 ps of the SS figure and 26 ps of the FF figure for ``clk``, and 21 and 11 ps for ``hclk``. Min, mean and max are taken over every register's arrival in sign-off's timing of R25 at each corner, and the mean is sign-off's clock arrival figure. The own clock skew check times the same pins on estimated wires and reads later, so its figures are not used here.

.. list-table:: Insertion delay, R25
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``clk``
     - SS
     - 6,922
     - 253.1
     - 270.4
     - 289.4
   * - ``clk``
     - FF
     - 6,922
     - 156.0
     - 168.5
     - 177.9
   * - ``hclk``
     - SS
     - 100
     - 85.6
     - 89.2
     - 93.5
   * - ``hclk``
     - FF
     - 100
     - 48.5
     - 51.8
     - 55.7

Release 1.0 (R17) had a mean of 263.7 ps at SS and 159.0 ps at FF for ``clk``, so a SoC tree balanced to the release 1.0 views must be balanced again.

The block was timed with the specification's uncertainties (setup 28 ps on ``clk`` and 75 ps on ``hclk``, hold 8 ps on both), 5% derate on every cell and wire, and 10% on the SRAMs' own delays. The Liberty models carry the insertion delay in their arcs but none of these derates, since the model writer leaves the SDC's derates out, so the SoC times the copies with its own uncertainties and derates on top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Alone
   * - ``rst_n``
     - asynchronous, any length down to one ``clk`` cycle
     - at any time, through a two-flop synchronizer in ``clk`` (bounded by one compute period, no hold check)
     - resets the compute domain. The estimate memories are cleared in 256 cycles after the release, and the streams are taken again from the next first bin after that. The slave answers ERROR from 1 to 2 ``hclk`` cycles after the assertion until 3 to 4 cycles after the release.
   * - ``hresetn``
     - synchronous to ``hclk``
     - synchronous to ``hclk``, timed as an AHB input (1.25 ns)
     - resets the slave and the fabric half of the bridge. The compute domain runs on. An access in the first cycle after the release is taken.

The two resets may overlap or be asserted together. In ``test_mode`` the reset synchronizer is bypassed, so ``rst_n`` reaches the compute registers directly.

Port budgets
------------

The block was signed off against these budgets, the specification's and, for the scan pins and ``rst_n``, the project's own. Each is counted from the mean arrival of its clock at the block's registers, with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output. The SoC's path to or from each pin must fit in the budget at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block, max / min
   * - FFT streams
     - ``fft*_valid``, ``fft*_first``, ``fft*_last``, ``fft*_data``
     - ``clk``
     - input 376 ps / 0
   * - Sum beam
     - ``sum_*``
     - ``clk``
     - output 423 ps / 0
   * - Steering
     - ``steer_*``
     - ``clk``
     - output 518 ps / 0
   * - AHB inputs
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - input 1.25 ns / 0
   * - AHB outputs
     - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - output 1.25 ns / 0
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``
     - ``clk`` (chain 8: ``hclk``)
     - 470 ps / 0
   * - Scan, shift mode
     - ``scan_in``, ``scan_out``
     - ``clk`` (chain 8: ``hclk``)
     - 2.5 ns / 0
   * - Compute reset
     - ``rst_n``
     - none
     - arrives within one compute period (941 ps), no hold check

The minimum budgets of zero leave hold margin at the pins, which the SoC may use. At FF, the worst corner for hold, R25 gives these hold slacks against a minimum delay of zero (sign-off's per-endpoint slacks in functional mode, worst of the paths that start or end at each group of pins):

.. list-table::
   :header-rows: 1

   * - Pins
     - Hold slack at FF (ps)
   * - ``fft*``
     - 9.1
   * - ``scan_in``
     - 19.0
   * - ``hwdata``, ``haddr``, ``hwrite``
     - 36.0
   * - ``hresetn``
     - 48.2
   * - ``hrdata``
     - 53.5
   * - ``irq``, ``hresp``, ``hreadyout``
     - 62.0
   * - ``sum_*``
     - 62.8
   * - ``steer_*``
     - 67.8
   * - ``scan_out``
     - 82.1

An FFT input may therefore change up to 9.1 ps and an AHB input up to 36.0 ps before the mean clock arrival, and the SoC's capture of the sum beam may need up to 62.8 ps of hold after it. Inside the block, register to register, the worst hold slack at FF is +7.8 ps in R25, on an SRAM's write data. Flat timing at the top loses 4 to 6 ps of hold against the block timed alone, and the flow keeps that margin inside. The routing stage repairs hold to 12 ps on global-route wires, 6 ps for the difference to the extracted wires (run R21) and 6 ps for the top. The ECO stage repairs to 6 ps on the extracted wires and fails if any endpoint stays below.

Scan
----

The block has full scan in nine chains. ``scan_en`` high shifts the chains, and ``test_mode`` high bypasses the reset synchronizer and is held with ``scan_en`` during shift. The clock gates take ``scan_en`` as their test enable, so they are open in shift. Shift runs at 100 MHz on both clocks, each from its own tester channel, and no chain crosses between them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - ``clk``
     - 872 each (865 before release 2.0's spare flops)
   * - 8
     - ``hclk``
     - 101

The chains hold 7,077 scan flops in release 2.1 (R32): 7,021 of the logic and the 56 spare flops. The four flops of the two reset synchronizers (compute reset and compute-in-reset flag) have an asynchronous reset and no scan twin, and are left out. The tree stage orders each chain again by clock leaf, from later to earlier arrival between leaves, and then writes the order of every chain to ``build/calpe_mpt/scan_chains.txt`` by tracing it from its ``scan_in`` port. The test program must take the order from that file of the build it tests, since the order follows the tree. The chains carry 18,435 um of wire between flops and 2,322 um to and from the ports (run R25's tree stage; 15,034 and 2,139 um in placement order). A shift simulation that loads a distinct value into every flop and checks each flop against the file passes through all nine chains on R25 (checks/scan_shift.sh). Only functional and shift mode are signed off, so capture with ``test_mode`` high is not timed as a mode of its own.

Spare cells and version field
-----------------------------

Release 2.0 carries spare cells for changes in metal alone. They are placed in groups of 16 RVT cells, one group for every 30 um of height in each region of rows (and east of the memory band, for every 30 um of width as well), so that every placed cell lies within 30 um of a group. Each group holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``sdfh_0``, ``sdfh_1``
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
   * - ``AOI22xp5``, ``OAI22xp5``, ``AO21x1``, ``OA21x2``, ``XOR2xp5`` (RVT)
     - 1 each
     - ``aoi22_0``, ``oai22_0``, ``ao21_0``, ``oa21_0``, ``xor2_0``
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - ``inv_0``, ``inv_1``
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - ``buf_0``
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - ``tiehi_0``, ``tielo_0``

A spare's instance name is ``spare_<region>_<place>_<name>``. The regions are ``west`` (the strip of FFT port registers west of the band), ``gap1`` to ``gap4`` (between the two SRAMs of each memory column, west to east), ``ch1`` and ``ch2`` (the logic channels of the band) and ``east`` (the logic east of the band). The place is ``r<row>`` counted from the south, with ``c<column>`` counted from the west in ``east``. For example, ``spare_ch1_r2_nand2_0`` is the first NAND2 of the third group from the south in channel 1. The groups' places are listed in ``build/calpe_mpt/reports/spares.txt`` of the build and in the release's run record.

In every group the first input pin of each logic cell (in alphabetical order) is tied to the group's ``tielo_0`` and every other input to its ``tiehi_0``, and every logic output is open. The logic cells and the two tie cells are ``dont_touch``. The two flops have their D pin on ``tielo_0``, their SE pin on ``scan_en`` and their clock from a leaf of the compute clock tree, and they are stitched into the chain of their region like any other flop. A change that uses a spare flop therefore adds no clock sink and keeps the block full scan, but it must take the chain order of the new build's ``scan_chains.txt``. A change that uses a spare cell first clears ``dont_touch`` on the cell and on the tie nets it leaves, since OpenROAD refuses to reconnect them otherwise. It then disconnects the cell's pins from the tie nets, connects them to the logic, and lists the cell in its own list of used spares, which checks/spares.tcl reads so that only the unused spares are held to the rules above.

``ID[7:0]``, the version field, is driven by revision cells rather than by constants. Every bit has a ``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R`` side by side, named ``u_regs.u_revision.g_bit[<bit>].u_high`` and ``.u_low``. The cell of the bit's present value drives the read multiplexer, and its twin is unloaded and stands within 5 um (0.70 um at most in run R31). A metal-only change sets any version by moving each changed bit's net from one cell's output to its twin's. Release 2.0 reads version 0x02, so ``ID`` is 0x4D50_5402. ``ID[31:8]`` stay constants in the logic.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/calpe_mpt/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``calpe_mpt.gds``
     - the final DEF with the kit's cell layouts (flow/gds.sh). The SRAM cells are empty, since the kit gives them as abstracts only.
   * - Abstract
     - ``calpe_mpt.lef``
     - the final database: pins, with ``clk`` and ``hclk`` as ``USE CLOCK``, supply pins, and the obstructions given in section Keep-outs
   * - Liberty, SS
     - ``calpe_mpt_slow.lib``
     - a session of its own with the SS cell Liberty, the functional SDC without its driving cells, and the SPEF below
   * - Liberty, FF
     - ``calpe_mpt_fast.lib``
     - as the SS model, with the FF cell Liberty
   * - Netlist
     - ``calpe_mpt.v``
     - the final stage, without supply connections
   * - Netlist with supplies
     - ``calpe_mpt_pg.v``
     - the final stage, with VDD and VSS on every cell
   * - Parasitics
     - ``calpe_mpt.spef``
     - the final stage's extraction with the kit's rules
   * - Constraints
     - ``calpe_mpt_func.sdc``, ``calpe_mpt_shift.sdc``
     - copies of the constraints of both modes

The kit's extraction rules have a single RC corner, so both Liberty models and sign-off at every corner use the same SPEF and differ only in their cells. The SRAMs have one typical view each, which both models take without a derate. Every arc that passes through an SRAM in the Liberty models, the SRAMs' power, and the IR drop therefore rest on typical-only data and are estimates. The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival, so they run only where that command is installed, and elsewhere the budgets above stand in for them.

The abstract LEF and both Liberty models of release 2.1 were written by R32 and are committed in ``views/``. Those of releases 1.1, 1.2 and 2.0 stay in their commits (README, section Release 2.0). Sign-off's rebuilt check holds each later build to the committed files. The GDS, the netlists, the SPEF and the SDC files are built by the same commands and are not committed. Release 2.1's abstract has release 1.1's size and pin shapes (checks/lef_frozen.py), and differs from it only in its obstructions.

Release 2.1's abstract and each Liberty model were read back under a netlist with two copies, one session a corner, as R18, R28 and R31 did for the releases before (flow/readback.tcl on R32's views). Every signal pin of both copies was connected. Against the port budgets, with the SoC's port registers clocked at the middle of each model's insertion (240.5 ps for ``clk`` at SS, 151.8 ps at FF), the tightest slacks were +185.6 ps of setup at SS (steering) and +37.2 ps of hold at FF (FFT streams). With the port registers clocked at zero latency instead, the steering outputs miss setup by 54.9 ps at SS and the FFT inputs miss hold by 173.0 ps at SS, so the SoC's tree must allow for the insertion that the models carry.
