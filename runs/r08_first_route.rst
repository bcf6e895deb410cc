R08: first complete route
=========================

The whole flow at commit bd2092f (the SRAMs on the M4 track grid, scan stitched), from synthesis to detailed routing, then the ECO stage on the routed database.

.. image:: img/route.png

Placement met timing within the bound set for that stage (−13.5 ps against −47 ps). The clock tree stage repaired setup to −0.3 ps and hold with 5,676 buffers, most of them on scan inputs whose launching registers sit on the ungated tree while the capturing ones hang behind an interpolator's clock gate. Global routing used 13.8% of the resources with no overflow::

    Total          3926070        541773           13.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 420281 um

Repair on the global wires took setup from −49.7 ps to +0.06 ps with 902 resized cells and 107 buffers, and hold needed 35 more buffers. Detailed routing converged in its fourth iteration::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted wires setup kept +10.4 ps, and 14 hold endpoints missed by up to 6.2 ps at the fast corner, all on scan inputs or SRAM address registers. The ECO stage (flow/eco.tcl) inserted 6 hold buffers and rerouted the 19 nets they touched.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - placement
     - −13.5
     - −90.4
     - +11.5 (SS, ideal clocks)
     - 69,311
   * - clock tree
     - −0.3
     - −0.3
     - +6.1
     - 75,560
   * - global route, before repair
     - −49.7
     - −6,172
     - +3.7
     - 75,560
   * - detailed route, extracted
     - +10.4
     - 0
     - −6.2
     - 75,699
