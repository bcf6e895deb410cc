R27: release 1.2, make signoff from a clean checkout (failed)
==============================================================

``make -j2 signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of commit 92ff047, with an empty build folder, as one command. It was to build and sign off release 1.1, build ECO 1 on release 1.1's final database and sign that off. It stopped after 2 hours 31 minutes.

Release 1.1's level was rebuilt from its frozen scripts: the synthesized netlist, the final DEF and netlist and the abstract LEF came out byte-equal to R25's, and sign-off passed::

    SIGNOFF PASS calpe_mpt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ECO's edit stage placed the same six cells at the same places as R26, and its detailed route was killed two minutes into its first iteration::

    ECO 1: 6 cells added, 15 nets routed again
    ECO 1: 71435 start cells locked and kept from repair
    Error: eco1_edit.tcl, 212 child killed: kill signal

With ``-j2`` the router (24.5 GB in R26) ran beside release 1.1's sign-off, and the DRC seed runs of R26 shared the machine at low priority, so the 48 GB ran out. The ECO level was therefore not signed off from a clean build, the own checks did not run on it, and no views of release 1.2 were written. Since then the ECO level's sign-off waits for release 1.1's only with ``--record``, and the release run is to be made with plain ``make signoff``, which builds the ECO after release 1.1's sign-off has ended.
