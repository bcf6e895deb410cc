R24: two builds from one tree-stage database
============================================

R19 found that two builds of release 1.0 parted in detailed routing, and the flow now runs every tool with address-space randomization off and detailed routing at eight threads. This run shows the repeat. A second clone of commit a54b483 was given R23's build folder up to the tree stage (``4_cts.odb``, copied with its stamps and dates), and ``make views THREADS=8`` built the routing stage, extraction, the ECO stage, the final stage, the GDS and the views again. It ran while another clean build (R25) used eight more threads, so the machine was loaded differently from R23's run.

The router's log gave the same violation counts in every iteration and the same wire length as R23's. The results against R23's:

.. list-table::
   :header-rows: 1

   * - Result
     - Compared
     - Outcome
   * - routed design after detailed routing
     - DEF written from each ``5_route.odb``
     - equal, byte for byte
   * - extracted parasitics of the routed design
     - ``5_route.spef``
     - equal but for the date line
   * - final design
     - ``final.def``, ``final.v``
     - equal
   * - abstract LEF, Liberty at SS and FF
     - ``views/``
     - equal
   * - netlists, SDC of both modes
     - ``views/``
     - equal
   * - parasitics view
     - ``views/calpe_mpt.spef``
     - equal but for the date line
   * - GDS
     - KLayout's layout comparison
     - equal (154 cells); the files differ in their date records

The OpenDB files differ in their bytes while the DEFs written from them are equal, so they were not used as the measure.

Before the tree stage the flow repeats too. Synthesis and placement came out byte-equal in two clean clones (R23 and the stopped build of commit 55040ba), and R23's tree stage byte-equal to the same stage run at 4 threads. R25, a clean build of a later commit whose stages through routing are R23's, gave a routed DEF byte-equal to R23's as well.

Not run: the same build at another thread count of detailed routing, which the flow pins at eight, and a repeat on another machine of this kind.
