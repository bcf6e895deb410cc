include = ["signoff/calpe_mpt.limits.toml", "signoff/calpe_mpt.block.toml"]
design = "design.json"
patience = 3                       # 75,000 cells: every tool gets three times its usual time

[files]
synth = "build/calpe_mpt/1_synth.v"
odb = "build/calpe_mpt/final.odb"
gds = "build/calpe_mpt/final.gds"

# HAND-OFF VIEWS
# Committed from the release run (make views); each run compares them with
# the ones it has just built.
[[rebuilt]]
committed = "views/calpe_mpt.lef"
built = "build/calpe_mpt/views/calpe_mpt.lef"

[[rebuilt]]
committed = "views/calpe_mpt_slow.lib"
built = "build/calpe_mpt/views/calpe_mpt_slow.lib"

[[rebuilt]]
committed = "views/calpe_mpt_fast.lib"
built = "build/calpe_mpt/views/calpe_mpt_fast.lib"

# MUTANTS OF ECO 1 AND THE REVISION CELLS
# Sign-off draws its mutants over the whole RTL and reaches the PILOT_PHASE
# comparison and the version bits only by chance, so each mutant of those
# lines is planted here and must fail the bench.
[[fault]]
patch = "signoff/faults/phase_compare_bit1_only.patch"   # caught by a write that changes bit 0 alone
fails = "bench"

[[fault]]
patch = "signoff/faults/phase_compare_bit0_only.patch"   # caught by a write that changes bit 1 alone
fails = "bench"

[[fault]]
patch = "signoff/faults/phase_compare_stuck_1.patch"     # caught by a rewrite of the held offset
fails = "bench"

[[fault]]
patch = "signoff/faults/phase_compare_stuck_0.patch"     # caught by any changing write
fails = "bench"

[[fault]]
patch = "signoff/faults/id_release_1_1.patch"            # caught by the ID reads of ahb and reset_compute
fails = "bench"

[[fault]]
patch = "signoff/faults/revision_bit0_inverted.patch"    # caught by the ID reads of ahb and reset_compute
fails = "bench"

# BRIDGE PROBE WAIT
# Release 2.0's bridge, planted back: the reset_phase run must catch it.
[[fault]]
patch = "signoff/faults/bridge_probe_no_wait.patch"      # caught by the stale acknowledges of reset_phase
fails = "bench"

# A probe that waits one hclk edge longer: the wait-state checks must catch it.
[[fault]]
patch = "signoff/faults/bridge_probe_wait_five.patch"    # caught by the first accesses after either reset
fails = "bench"
