include = ["signoff/calpe_mpt.limits.toml", "signoff/calpe_mpt.block.toml"]
design = "$design"
patience = 3                       # 75,000 cells: every tool gets three times its usual time

# ECO 1 OF RELEASE 1.1 (RELEASE 1.2)
# The patched copy of the RTL, model, bench and cases that make builds in
# build/eco1/src, and the database that eco/eco1_edit.tcl and the ECO and
# final stages build from release 1.1's final database. The variables let
# one level's bench run on the other level's netlists (-D design=design.json
# or -D build=build/calpe_mpt).
[vars]
design = "build/eco1/src/design.json"
build = "build/eco1"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# HAND-OFF VIEWS OF RELEASE 1.2
[[rebuilt]]
committed = "views/eco1/calpe_mpt.lef"
built = "build/eco1/views/calpe_mpt.lef"

[[rebuilt]]
committed = "views/eco1/calpe_mpt_slow.lib"
built = "build/eco1/views/calpe_mpt_slow.lib"

[[rebuilt]]
committed = "views/eco1/calpe_mpt_fast.lib"
built = "build/eco1/views/calpe_mpt_fast.lib"

[frozen]
start = "build/calpe_mpt/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on release 1.1's signed-off layout: new cells go into free sites, and repair may only add cells"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"

# MUTANTS OF THE CHANGED LINES
# Sign-off draws its mutants over the whole RTL and reaches the new
# comparison only by chance, so each mutant of the changed lines is planted
# here and must fail the bench. The copy that a fault runs in leaves out
# built files of over 1 MB unless named, and the patched phase_seed stimulus
# is one.
[[fault]]
patch = "eco/faults/phase_compare_bit1_only.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/phase_seed/stim.hex"]

[[fault]]
patch = "eco/faults/phase_compare_bit0_only.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/phase_seed/stim.hex"]

[[fault]]
patch = "eco/faults/phase_compare_stuck_1.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/phase_seed/stim.hex"]

[[fault]]
patch = "eco/faults/phase_compare_stuck_0.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/phase_seed/stim.hex"]

[[fault]]
patch = "eco/faults/id_release_1_1.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/phase_seed/stim.hex"]
