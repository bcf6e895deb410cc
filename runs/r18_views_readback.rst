R18: hand-off views read back
=============================

The hand-off views of the release were written by ``make signoff`` in R17 from its final database (``build/calpe_mpt/final.odb`` with its SPEF, netlists and GDS), with the views stage of commit 6ecd638. The abstract LEF and both Liberty models in ``views/`` are these files, byte for byte. Both models were then read back with ``flow/readback.tcl`` the way the SoC reads them, once with each corner (``VIEW_CORNER=slow`` and ``fast``).

Abstract LEF
------------

On R11, ``write_abstract_lef -bloat_occupied_layers`` obstructed every layer, M7 included, with one rectangle over the whole block, so the SoC router saw none of the 1,207 M7 tracks that the floorplan keeps for its routes, and ``checks/lef_abstract.tcl`` failed on that file. Without the option the command writes the floorplan's 25 M7 routing blockages as obstructions, which closes the same tracks. ``flow/views.tcl`` therefore writes the abstract from the database:

- M1 to M6 and M8 obstructed over the whole block,
- M7 obstructed only by the block's own metal (signal wires, via pads, the grid's via stacks and the router's patches), merged along each track,
- VDD and VSS as ``USE POWER`` and ``USE GROUND`` pins made of the 88 M9 straps, and M9 obstructed outside them (265 rectangles),
- the 295 signal pins with the shapes that the floorplan placed.

R17's routing left two of the router's patches on M7. The database's wire path iterator does not return patches, so the script reads them from the final DEF and holds their count to the wire decoder's (R16 stopped on them before that fix). The views stage of R17 reported::

    views: 2 router patches on M7
    abstract: 297 pins, 5253 M7 shapes in 2579 obstructions, 265 on M9

and ``checks/lef_abstract.tcl`` passed on the written abstract::

    FIGURE m7_tracks_kept 1207
    FIGURE m7_abstract_shapes 2579
    FIGURE m7_kept_tracks_closed 0
    FIGURE signal_pins_off_edge 0
    FIGURE supply_pin_shapes_obstructed 0
    CHECK lef_abstract PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``-bloat_occupied_layers``, R11
     - from the database, R11
     - from the database, R17
   * - kept M7 tracks closed
     - 1,207 of 1,207
     - 0 of 1,207
     - 0 of 1,207
   * - M7 shapes of the block
     - 
     - 5,150
     - 5,253
   * - M7 obstruction rectangles
     - 1
     - 2,546
     - 2,579
   * - router patches on M7
     - 0
     - 0
     - 2
   * - M9 supply pin shapes under an M9 obstruction
     - 88 of 88
     - 0 of 88
     - 0 of 88
   * - signal pins off their edge
     - 0
     - 0
     - 0
   * - lines in the LEF
     - 2,507
     - 5,307
     - 5,340

The centres of ten pins read from the R17 abstract (``fft0_data[0]``, ``fft3_valid``, ``clk``, ``haddr[11]``, ``hrdata[31]``, ``irq``, ``sum_data[0]``, ``steer_valid``, ``scan_en``, ``scan_out[8]``) agree with the pin tables of the integration notes.

Timing models
-------------

Each model was written in a session of its own corner from the functional SDC without its ``set_driving_cell`` line, with propagated clocks and the final stage's SPEF, the only extraction the kit's rules give. Both R17 models have the same arcs as R11's:

.. list-table::
   :header-rows: 1

   * - Arc
     - ``clk``
     - ``hclk``
   * - setup on inputs
     - 117
     - 54
   * - hold on inputs
     - 116
     - 53
   * - clock to output
     - 84
     - 36
   * - min and max clock tree path
     - 1 each
     - 1 each

``scan_en`` and ``test_mode`` have no arcs, since the functional SDC holds them low, nor has ``htrans[0]``, which the design does not read. ``write_timing_model`` writes VDD and VSS as plain input pins of zero capacitance.

The clock insertion is read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each model's clock pins (rising edge). They are the earliest and latest clock arrival at the block's registers on extracted wires, with no driver at the clock port and without derates. The new clock tree of R17 narrows the ``clk`` spread at SS from 87.8 to 69.9 ps:

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``hclk`` min (ps)
     - ``hclk`` max (ps)
   * - ``calpe_mpt_slow``, R11
     - 177.6
     - 265.4
     - 48.8
     - 59.8
   * - ``calpe_mpt_slow``, R17
     - 184.9
     - 254.8
     - 49.0
     - 62.9
   * - ``calpe_mpt_fast``, R11
     - 114.2
     - 163.0
     - 32.0
     - 39.6
   * - ``calpe_mpt_fast``, R17
     - 119.0
     - 165.8
     - 32.0
     - 42.6

In the writing session, ``report_clock_latency`` with the SDC's derates gave 175.7 to 267.5 ps for ``clk`` at SS, which is 0.95 and 1.05 times the model's figures. ``write_timing_model`` sets the SDC's derates aside. On R11 the model's ``clk`` to ``steer_az[5]`` arc was 450.4 ps at SS, against 450.7 ps in the block without derates and 473.3 ps with them. The SoC must therefore apply its own OCV to the copies, and arcs through the SRAMs rest on their typical-only views and are estimates.

Read-back
---------

``flow/readback.tcl`` read the kit's technology LEF, the three cell LEFs and the abstract, then a generated netlist with two copies (``u_beam0``, ``u_beam1``). The copies share ``clk`` and ``hclk``, have ``scan_en`` and ``test_mode`` tied low, and take every other port to a top port of their own. Both sessions ran without a warning::

    [INFO ODB-0227] LEF file: build/calpe_mpt/views/calpe_mpt.lef, created 1 library cells
    abstract build/calpe_mpt/views/calpe_mpt.lef: 297 pins (295 SIGNAL, 1 POWER, 1 GROUND)
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 2579, M8 1, M9 265
    linked calpe_mpt_pair against calpe_mpt_slow: 2 copies of calpe_mpt, 0 signal pins unconnected

The port budgets of the specification were set against virtual clocks with the latency of a SoC tree balanced to the copies, taken as the middle of each model's insertion (219.9 ps for ``clk`` and 55.9 ps for ``hclk`` at SS, 142.4 and 37.3 ps at FF), with a minimum delay of zero. ``report_clock_latency -include_internal_latency`` showed the model's insertion as internal latency at the copies' clock pins (184.9 to 254.8 ps for ``clk`` at SS). Both copies gave the same worst slacks:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - FFT streams
     - +373.8
     - +79.8
     - +482.0
     - +37.7
   * - sum beam
     - +267.0
     - +138.0
     - +380.5
     - +69.5
   * - steering
     - +171.9
     - +146.6
     - +293.7
     - +77.2
   * - AHB inputs
     - +898.3
     - +65.6
     - +1,034.6
     - +31.1
   * - AHB outputs
     - +1,029.5
     - +123.8
     - +1,133.9
     - +63.1

With the SoC's port registers clocked at zero latency instead, the steering outputs miss setup by 48.0 ps at SS, the FFT inputs miss hold by 140.1 ps at SS and 104.7 ps at FF, and the AHB inputs miss hold by 6.2 ps at FF (R11: 27.2, 104.7, 76.2 and 1.0 ps). The SoC's tree must therefore allow for the insertion that the models carry.

Not checked
-----------

- No SoC route was run over the abstract, so pin access through the M4 and M5 obstructions and routes in the kept M7 tracks were not tried.
- The abstract has no antenna figures, and the GDS was not compared with it.
- The boolean comparison of the M7 obstructions with those of ``write_abstract_lef -bloat_factor 0`` in KLayout, the second slow session that gave the same LEF byte for byte, and the ``steer_az[5]`` arc against the block's own timing were made on R11's views only and were not repeated on R17's.
- The models cover functional mode only. Shift mode was not modelled.
- The slack table has no uncertainty and no derate, and ``rst_n`` and the scan ports were left unconstrained at the top.
- The models were read by OpenSTA alone.
