R30: release 2.0, clean make signoff stopped in the ECO stage
=============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of commit 90e7add, with an empty build folder, as one command. Through detailed route it built what R29 had built (the same synthesized netlist, scan order, tree-stage and global-route figures, and no router violation). After 63 minutes the ECO stage stopped::

    ECO: pass 1 reads setup 5.1 ps, hold 2.7 ps (2.7 ps with both corners), 0 slew or capacitance misses on 5_route.spef (hold target 6 ps)
    ECO: pass 1 repairs hold with a margin of 6.0 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10696/Y' and net 'net10696' at grid (227145, 84075): found route to 1 pins, expected 9
    Error: eco.tcl, 240 RSZ-0074

Cause
-----

On extracted wires, hold at FF is 2.7 ps at ``u_front.u_quad2.u_stream_in.port_last`` (from ``fft2_last``), where release 1.1's routed database read 7.8 ps. The first repair fixed it with one hold buffer. The second repair then stopped at its first step on ``net10696``, a placement-stage buffer's net with nine loads near the east edge, which neither repair had touched. Release 1.1's ECO stage never ran a hold repair (R25 found no hold miss), so the second repair had not run after one before.

We tried four changes on scratch copies of R30's routed database, and each stopped at the same place on the same net:

* ending the incremental global route after the first repair and starting it again
* the route stage's layer settings and a full global route ahead of the incremental one
* placement estimates for nets without extracted wires from the start of the stage
* placement estimates and the extracted wires read again after the hold repair, which gave ``EST-0104 inconsistent parasitics state`` instead

The resizer builds the tree of a net from its global routes once a hold repair has run in incremental mode, and the routes of ``net10696`` do not form one, whether read from the routed database or from a new global route. We did not find why.

Fix
---

The second repair exists to time the first repair's cells again where legalization put them (R14). A stop in it is now reported, and the stage goes on to route the change and extract it, so that the next pass judges hold, setup, slew and capacitance on extracted wires, and the stage fails as before if any of them stays short (commit 7cccfe6). On a scratch copy of R30's routed database the changed stage ran on::

    ECO: pass 1: the second repair stopped: RSZ-0074
    ECO: pass 1: 1 cells added, 0 resized or moved, 0 removed
    ECO: pass 1: 2 routed nets lose their wires, 1 new nets
    ECO: round 1 stopped on 1 pins without access point
    ECO: round 1 takes the wires off 1 more nets

The first routing round stopped on one pin without access point, as R25's did, and its net lost its wires for the second round. The trial was stopped during that round, to leave the machine's memory to the clean build R31 of commit 7cccfe6, so the second pass of the changed stage was first seen in R31.
