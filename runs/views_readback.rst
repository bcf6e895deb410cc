Hand-off views read back
========================

The hand-off views were written from the R11 database (``build/calpe_mpt/final.odb`` with its SPEF, netlists and GDS, built by the flow of commit 627b741) in a copy of the build folder, with ``make views views-check``, ``BUILD`` pointing at the copy and ``-o`` on its GDS, since the copy holds no earlier stage. They were then read back with ``flow/readback.tcl`` the way the SoC reads them, once with each Liberty model. These are draft figures. The committed views will come from the final run.

Abstract LEF
------------

``write_abstract_lef -bloat_occupied_layers`` obstructed every layer, M7 included, with one rectangle over the whole block, so the SoC router saw none of the 1,207 M7 tracks that the floorplan keeps for its routes. Without ``-bloat_occupied_layers`` the command writes the block's own shapes, bloated and merged, but it also writes the floorplan's 25 M7 routing blockages as obstructions, which closes the same tracks. ``flow/views.tcl`` now writes the abstract from the database:

- M1 to M6 and M8 obstructed over the whole block,
- M7 obstructed only by the block's own metal: 5,150 shapes of signal wires, signal via pads and the grid's via stacks, merged along each track into 2,546 rectangles,
- VDD and VSS as ``USE POWER`` and ``USE GROUND`` pins made of the 88 M9 straps, and M9 obstructed outside them (265 rectangles),
- the 295 signal pins with the shapes that the floorplan placed.

As a cross-check, the M7 obstructions of ``write_abstract_lef -bloat_factor 0`` were compared with the new ones by a boolean in KLayout. Apart from the 25 blockages they cover exactly the same area. The router's patches are not returned by the wire path iterator, so the script stops if a net has one on M7. This database has none there (its 118,038 patches lie on M2 to M6).

``checks/lef_abstract.tcl`` holds the abstract to the database::

    FIGURE m7_tracks_kept 1207
    FIGURE m7_kept_tracks_closed 0
    FIGURE signal_pins_off_edge 0
    FIGURE supply_pin_shapes_obstructed 0
    CHECK lef_abstract PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``-bloat_occupied_layers``
     - written from the database
   * - kept M7 tracks closed
     - 1,207 of 1,207
     - 0 of 1,207
   * - M7 obstruction rectangles
     - 1
     - 2,546
   * - M9 supply pin shapes under an M9 obstruction
     - 88 of 88
     - 0 of 88
   * - signal pins off their edge
     - 0
     - 0
   * - lines in the LEF
     - 2,507
     - 5,307

Timing models
-------------

Each model was written in a session of its own corner from the functional SDC without its ``set_driving_cell`` line, with propagated clocks and the final stage's SPEF, the only extraction the kit's rules give. Both models have the same arcs:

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

``scan_en`` and ``test_mode`` have no arcs, since the functional SDC holds them low, nor has ``htrans[0]``, which the design does not read. ``write_timing_model`` writes VDD and VSS as plain input pins of zero capacitance. A second slow session gave the same LEF byte for byte and a model that differed only in the order of the two setup arcs of ``rst_n`` (to ``clk`` and to ``hclk``).

The clock insertion was read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each model's clock pins (rising edge). They are the earliest and latest clock arrival at the block's registers on extracted wires, with no driver at the clock port and without derates. In the writing session, ``report_clock_latency`` with the SDC's derates gave 168.7 to 278.7 ps for ``clk`` at SS, which is 0.95 and 1.05 times the model's figures.

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``hclk`` min (ps)
     - ``hclk`` max (ps)
   * - ``calpe_mpt_slow``
     - 177.6
     - 265.4
     - 48.8
     - 59.8
   * - ``calpe_mpt_fast``
     - 114.2
     - 163.0
     - 32.0
     - 39.6

``write_timing_model`` sets the SDC's derates aside. The model's ``clk`` to ``steer_az[5]`` arc is 450.4 ps at SS, against 450.7 ps in the block without derates and 473.3 ps with them. The SoC must therefore apply its own OCV to the copies, and arcs through the SRAMs rest on their typical-only views and are estimates.

Read-back
---------

``flow/readback.tcl`` read the kit's technology LEF, the three cell LEFs and the abstract, then a generated netlist with two copies (``u_beam0``, ``u_beam1``). The copies share ``clk`` and ``hclk``, have ``scan_en`` and ``test_mode`` tied low, and take every other port to a top port of their own. Both sessions ran without a warning::

    [INFO ODB-0227] LEF file: build/.../views/calpe_mpt.lef, created 1 library cells
    abstract build/.../views/calpe_mpt.lef: 297 pins (295 SIGNAL, 1 POWER, 1 GROUND)
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 2546, M8 1, M9 265
    linked calpe_mpt_pair against calpe_mpt_slow: 2 copies of calpe_mpt, 0 signal pins unconnected

The port budgets of the specification were set against virtual clocks with the latency of a SoC tree balanced to the copies, taken as the middle of each model's insertion (221.5 ps for ``clk`` and 54.3 ps for ``hclk`` at SS, 138.6 and 35.8 ps at FF), with a minimum delay of zero. ``report_clock_latency -include_internal_latency`` showed the model's insertion as internal latency at the copies' clock pins. Both copies gave the same worst slacks:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - FFT streams
     - +321.9
     - +116.8
     - +456.9
     - +62.4
   * - sum beam
     - +277.1
     - +122.1
     - +384.4
     - +61.4
   * - steering
     - +194.3
     - +145.9
     - +298.7
     - +79.6
   * - AHB inputs
     - +849.7
     - +72.3
     - +1,026.3
     - +34.8
   * - AHB outputs
     - +1,031.0
     - +136.7
     - +1,136.6
     - +69.8

With the SoC's port registers clocked at zero latency instead, the steering outputs miss setup by 27.2 ps at SS and the FFT inputs miss hold by 104.7 ps at SS and 76.2 ps at FF, and the AHB inputs by 1.0 ps at FF. The SoC's tree must therefore allow for the insertion that the models carry.

Not checked
-----------

- No SoC route was run over the abstract, so pin access through the M4 and M5 obstructions and routes in the kept M7 tracks were not tried.
- The abstract has no antenna figures, and the GDS was not compared with it.
- The models cover functional mode only. Shift mode was not modelled.
- The slack table has no uncertainty and no derate, and ``rst_n`` and the scan ports were left unconstrained at the top.
- The models were read by OpenSTA alone.
