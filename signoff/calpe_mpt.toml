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

# PORT BUDGETS BEYOND THE SPECIFICATION'S LIST
# hresetn is an AHB-Lite input, released on an hclk edge, and takes the
# AHB input budget. The scan ports in functional mode and the functional
# ports in shift mode keep budgets too, so that every port is timed in
# both modes: the functional budgets again, and half a compute period for
# the scan ports, which nothing reads while scan_en is low.
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "fft*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "sum_*"
modes = ["shift"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "steer_*"
modes = ["shift"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["shift"]
output_ns = [0.0, 1.25]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["irq_compute", "u_bridge.request", "u_bridge.acknowledge"]
reason = "the interrupt level and the bridge's four-phase request and acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_write", "u_bridge.hold_wdata"]
reason = "held in hclk from the request until the acknowledge returns; the compute side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["done_rdata"]
reason = "held in clk from the acknowledge until the next request; the fabric side loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset asserts asynchronously and is released through the reset synchronizer, and into hclk through the compute-in-reset flag"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift, so the raw reset reaches the flag's stages there by design"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before placement and the chains are stitched after global placement"

[[coverage.exclude]]
module = "mpt_playback"
text = ["if (position < 10'sd0) begin"]
reason = "at TAPS = 2 a symbol's first estimate position is -MIDDLE = 0 and only counts up, so no input makes it negative; the lower clamp serves TAPS of 3 to 6"
