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
