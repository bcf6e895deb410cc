R19: where two builds of one commit part
========================================

A clean rebuild of release 1.0 (``make signoff`` from a clone of commit 87df513, empty build folder, 8 threads) gave SIGNOFF FAIL with 29 checks passed and ``rebuilt`` failed. Every figure recorded through global route came out as in R17, but the routed design did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - Clean rebuild
   * - setup before the ECO stage
     - −4.2 ps, 21 endpoints
     - −5.3 ps, 6 endpoints
   * - ECO stage
     - 22 resized, 53 nets
     - 25 resized, 59 nets
   * - setup at SS, sign-off
     - +13.4 ps
     - +10.2 ps
   * - hold at FF, sign-off (``scan_in[5]``)
     - +5.4 ps
     - +4.7 ps
   * - wire length
     - 317,715 um
     - 317,779 um

The committed LEF differed in six M7 router patches, the slow Liberty in 50 entries (up to 1.2%, for example ``fft0_valid`` setup 115.22 against 113.90 ps) and the fast Liberty in 29, one of them only in the order of the arcs of ``rst_n``. Skew, IR drop, power, cells, area and the own checks came out as in R17.

Where the builds part
---------------------

The routing stage of R17 was run again three times from R17's own tree-stage database (``4_cts.odb``) at 8 threads, with the flow's flow/route.tcl and a DEF written after global route, after each repair round, after antenna repair and after detailed routing (folders under /var/cache, not kept):

- run a, as the release flow ran it, with address-space randomization on;
- runs b and c with randomization off (``setarch -R``), as the flow now runs every tool.

The global-route DEF of run a equals R17's byte for byte, and so does every placed component after detailed routing, the repair buffers and antenna diodes included. Runs a and b give equal DEFs after both repair rounds and after antenna repair. Only detailed routing parts: 502 of the 76,990 nets of run a are routed differently from R17, and 413 differ between runs a and b. The router's own log shows the first difference in its first pass, with identical input::

    R17      Completing 60% with 4182 violations.
    run a    Completing 60% with 4187 violations.

Both runs ended with no violation. The router orders some of its work by object address, so a run with addresses laid out differently routes a few hundred nets differently, and every later figure (extracted slack, the ECO stage's repairs, the views) moves by a few ps.

Run c did not run. The machine that held runs a and b was replaced before it started, and their folders went with it, so the repeat of detailed routing with randomization off was taken up again on the release build (R24).

The views repeat from one database. flow/views.tcl was run three times on R17's final database, once with randomization on and twice with it off: the abstract LEF, both Liberty models, the netlist and the SDC came out equal in all three, once each pin's arcs were sorted (the arcs of ``rst_n`` to ``hclk`` and ``clk`` had come out in either order).

Fix
---

- Every tool run of the Makefile starts under ``setarch -R`` (address-space randomization off), and the ECO stage's nested sessions inherit it. Python runs with a fixed hash seed.
- Detailed routing runs at eight threads whatever THREADS says (``route_threads`` in flow/setup.tcl), in the routing stage and in the ECO stage's rounds.
- flow/views.tcl sorts each pin's timing arcs, and gives ``clk`` and ``hclk`` as ``USE CLOCK``.
- The placement of release 1.1 (run R21) equals R17's byte for byte, after a run at 2 threads and one at 8.

Not checked here: two detailed routes from one database with randomization off (run c), and a whole clean build run twice. R24 takes up the first.
