include = "signoff/calpe_mpt.limits.toml"
design = "design.json"

[files]
synth = "build/calpe_mpt/1_synth.v"
odb = "build/calpe_mpt/final.odb"
gds = "build/calpe_mpt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[coverage.exclude]]
module = "mpt_playback"
text = ["if (position < 10'sd0) begin"]
reason = "at TAPS = 2 a symbol's first estimate position is -MIDDLE = 0 and only counts up, so no input makes it negative; the lower clamp serves TAPS of 3 to 6"
