R04: detailed routing stopped at the SRAM pins
==============================================

Two runs of flow/route.tcl reached detailed routing and stopped in its first iteration: the R03 database (no scan, first power grid) and the first scanned database (its placement and clock tree from commit a169a61, the grid as in commit f31b02d). Global routing had no overflow in either (13.7% of the resources used in the second), and repair on the global wires took setup from −68.7 ps to near zero. The router then failed::

    [ERROR DRT-0255] Maze Route cannot find path of net u_front.u_quad2.u_chan_est.sram_rdata\[7\] in worker of routeBox ( 23940 0 ) ( 27930 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_front.u_quad0.u_sym_buf.sram_rdata\[66\] in worker of routeBox ( 23940 79800 ) ( 27930 83790 ).

Every failing net ends on a pin of an MY memory in column 1, whose pins face east at x = 25.9 um. The SRAM pins are M4 rectangles 0.024 um high and one M4 pitch (0.048 um) apart. The memories stood flush with the core edge at y = 1.08 um, which put every pin centre half a pitch off the M4 tracks (pin rd_out[7] at y = 3.144 to 3.168 um, tracks at 0.012 + n·0.048 um), so no pin could leave on a track without crossing its neighbour's.

Fix: flow/floorplan.tcl moves each memory's origin onto the M4 track grid by less than one pitch, toward the inside of the core (south memories at y = 1.104 um, north ones ending 0.03 um below the core's top). The floorplan check takes the memories as flush within one M4 pitch.
