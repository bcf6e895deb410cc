R13: global-route estimate against the extracted wires
=======================================================

R10 raised the hold margin at global route from 8 to 20 ps, at a cost of 4,315 hold buffers, because the global-route estimate had read hold about 14 ps better than sign-off on scan inputs and SRAM addresses. This run looked for the cause on the signed-off R11 database: the routed design was globally routed again in OpenROAD with the flow's layers and adjustment, timed at FF with ``estimate_parasitics -global_routing``, then timed again in the same session with sign-off's extracted SPEF. Every hold endpoint below 40 ps of slack in both views was compared (9,736 endpoints with the kit's wire RC, 9,838 with the fitted RC below). The extracted worst slack came out at +7.4 ps, as in sign-off::

    GR hold wns 1.5305853806601988e-11
    EX hold wns 7.378847532990562e-12

Cause
-----

The difference is not particular to scan inputs or SRAM pins. With the fitted RC below it is the same for scan inputs (6,848 endpoints), data inputs (2,288) and SRAM inputs (702), with means of −0.9, −1.0 and −1.0 ps. With the kit's RC the classes held 6,813, 2,222 and 701 endpoints, with means of −0.95, −0.63 and −1.79 ps, so the SRAM inputs were read about 1 ps later than the rest there, and the tails reached −13 ps. An earlier version of this record gave the kit's total with the fitted classes; the counts here come again from the comparison's own tables. On the 150 worst endpoints the extracted clock reached the launching register 30.6 ps earlier than the estimate and the capturing one 25.9 ps earlier, and the data wire was 5.2 ps faster as well, so the estimate read the clock late by different amounts on the two sides of a path.

flow/rc_fit.py fits wire resistance and capacitance per layer to the extraction, by least squares over the routed length of each net on each layer and its extracted totals (3,344 signal and 332 clock nets of 20 um or more). Against the kit's correlation figures, which the flow had used:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit R (ohm/um)
     - Fitted R
     - Kit C (fF/um)
     - Fitted C
   * - M2
     - 46.2
     - 29.8
     - 0.185
     - 0.175
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.139
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.165
   * - M5
     - 19.3
     - 18.7
     - 0.172
     - 0.139
   * - M6
     - 11.9
     - 11.3
     - 0.176
     - 0.133

Vias fitted at 17.6 ohm, as the kit's 17.2. M7 carries 0.1% of the signal wire and is not fitted. Clock nets, whose trunks have double spacing, fitted at 0.097 fF/um on M5.

Fix
---

flow/setup.tcl sets the fitted values on M2 to M6 for every estimate. With them, the same comparison gives:

.. list-table::
   :header-rows: 1

   * - Extracted minus estimated hold slack (ps)
     - Kit RC
     - Fitted RC
   * - mean
     - −0.94
     - −0.92
   * - 1st percentile
     - −7.50
     - −5.81
   * - worst
     - −12.94
     - −9.80
   * - 95th percentile
     - +3.81
     - +1.62
   * - estimated worst slack (extracted +7.4)
     - +15.3
     - +13.3

The spread narrows, but about 10 ps remain at the worst endpoint, from the difference between global-route guides and the detailed routes. The routing stage's hold margin is therefore 16 ps: the worst residual of 9.8 ps and the 6 ps that hold inside a block loses at the top. The ECO stage repairs whatever the extracted wires still leave below zero. The same fit leaves setup closer to the extracted wires as well, where the kit's values had read R11 30 ps worse at global route (−16.0 ps against +13.5 ps extracted); the routing stage now keeps a setup margin of 5 ps.

Not checked: the fit comes from one routed design, and R16 is the first run built with it.
