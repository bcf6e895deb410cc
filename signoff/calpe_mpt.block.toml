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
# The scan ports in functional mode and the functional ports in shift
# mode keep budgets too, so that every port is timed in both modes: the
# functional budgets again, and half a compute period for the scan ports,
# which nothing reads while scan_en is low.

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
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["shift"]
output_ns = [0.0, 1.25]

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave needs only htrans[1]: NONSEQ and SEQ start an access alike, and IDLE and BUSY get the same zero-wait OKAY"

# POWER
# The feed points model 16 um bumps on a 50 um array for each rail, the
# VSS array shifted by half a pitch, each feeding the M8 and M9 crossings
# under it. flow/pdn.tcl prints them for the current outline into its
# report (reports/pdn.txt); they are copied here from that report.
[power]
sources.VDD = [
  ["M9", 48.680, 7.080], ["M9", 48.680, 12.280], ["M9", 48.680, 17.480], ["M9", 53.880, 7.080],
  ["M9", 53.880, 12.280], ["M9", 53.880, 17.480], ["M9", 59.080, 7.080], ["M9", 59.080, 12.280],
  ["M9", 59.080, 17.480], ["M9", 48.680, 53.880], ["M9", 48.680, 59.080], ["M9", 48.680, 64.280],
  ["M9", 53.880, 53.880], ["M9", 53.880, 59.080], ["M9", 53.880, 64.280], ["M9", 59.080, 53.880],
  ["M9", 59.080, 59.080], ["M9", 59.080, 64.280], ["M9", 48.680, 105.880], ["M9", 48.680, 111.080],
  ["M9", 48.680, 116.280], ["M9", 53.880, 105.880], ["M9", 53.880, 111.080], ["M9", 53.880, 116.280],
  ["M9", 59.080, 105.880], ["M9", 59.080, 111.080], ["M9", 59.080, 116.280], ["M9", 100.680, 7.080],
  ["M9", 100.680, 12.280], ["M9", 100.680, 17.480], ["M9", 105.880, 7.080], ["M9", 105.880, 12.280],
  ["M9", 105.880, 17.480], ["M9", 100.680, 53.880], ["M9", 100.680, 59.080], ["M9", 100.680, 64.280],
  ["M9", 105.880, 53.880], ["M9", 105.880, 59.080], ["M9", 105.880, 64.280], ["M9", 100.680, 105.880],
  ["M9", 100.680, 111.080], ["M9", 100.680, 116.280], ["M9", 105.880, 105.880], ["M9", 105.880, 111.080],
  ["M9", 105.880, 116.280], ["M9", 147.480, 7.080], ["M9", 147.480, 12.280], ["M9", 147.480, 17.480],
  ["M9", 152.680, 7.080], ["M9", 152.680, 12.280], ["M9", 152.680, 17.480], ["M9", 157.880, 7.080],
  ["M9", 157.880, 12.280], ["M9", 157.880, 17.480], ["M9", 147.480, 53.880], ["M9", 147.480, 59.080],
  ["M9", 147.480, 64.280], ["M9", 152.680, 53.880], ["M9", 152.680, 59.080], ["M9", 152.680, 64.280],
  ["M9", 157.880, 53.880], ["M9", 157.880, 59.080], ["M9", 157.880, 64.280], ["M9", 147.480, 105.880],
  ["M9", 147.480, 111.080], ["M9", 147.480, 116.280], ["M9", 152.680, 105.880], ["M9", 152.680, 111.080],
  ["M9", 152.680, 116.280], ["M9", 157.880, 105.880], ["M9", 157.880, 111.080], ["M9", 157.880, 116.280],
  ["M9", 199.480, 7.080], ["M9", 199.480, 12.280], ["M9", 199.480, 17.480], ["M9", 204.680, 7.080],
  ["M9", 204.680, 12.280], ["M9", 204.680, 17.480], ["M9", 209.880, 7.080], ["M9", 209.880, 12.280],
  ["M9", 209.880, 17.480], ["M9", 199.480, 53.880], ["M9", 199.480, 59.080], ["M9", 199.480, 64.280],
  ["M9", 204.680, 53.880], ["M9", 204.680, 59.080], ["M9", 204.680, 64.280], ["M9", 209.880, 53.880],
  ["M9", 209.880, 59.080], ["M9", 209.880, 64.280], ["M9", 199.480, 105.880], ["M9", 199.480, 111.080],
  ["M9", 199.480, 116.280], ["M9", 204.680, 105.880], ["M9", 204.680, 111.080], ["M9", 204.680, 116.280],
  ["M9", 209.880, 105.880], ["M9", 209.880, 111.080], ["M9", 209.880, 116.280],
]
sources.VSS = [
  ["M9", 25.280, 30.480], ["M9", 25.280, 35.680], ["M9", 25.280, 40.880], ["M9", 30.480, 30.480],
  ["M9", 30.480, 35.680], ["M9", 30.480, 40.880], ["M9", 25.280, 82.480], ["M9", 25.280, 87.680],
  ["M9", 30.480, 82.480], ["M9", 30.480, 87.680], ["M9", 25.280, 129.280], ["M9", 25.280, 134.480],
  ["M9", 25.280, 139.680], ["M9", 30.480, 129.280], ["M9", 30.480, 134.480], ["M9", 30.480, 139.680],
  ["M9", 72.080, 30.480], ["M9", 72.080, 35.680], ["M9", 72.080, 40.880], ["M9", 77.280, 30.480],
  ["M9", 77.280, 35.680], ["M9", 77.280, 40.880], ["M9", 82.480, 30.480], ["M9", 82.480, 35.680],
  ["M9", 82.480, 40.880], ["M9", 72.080, 82.480], ["M9", 72.080, 87.680], ["M9", 77.280, 82.480],
  ["M9", 77.280, 87.680], ["M9", 82.480, 82.480], ["M9", 82.480, 87.680], ["M9", 72.080, 129.280],
  ["M9", 72.080, 134.480], ["M9", 72.080, 139.680], ["M9", 77.280, 129.280], ["M9", 77.280, 134.480],
  ["M9", 77.280, 139.680], ["M9", 82.480, 129.280], ["M9", 82.480, 134.480], ["M9", 82.480, 139.680],
  ["M9", 124.080, 30.480], ["M9", 124.080, 35.680], ["M9", 124.080, 40.880], ["M9", 129.280, 30.480],
  ["M9", 129.280, 35.680], ["M9", 129.280, 40.880], ["M9", 134.480, 30.480], ["M9", 134.480, 35.680],
  ["M9", 134.480, 40.880], ["M9", 124.080, 82.480], ["M9", 124.080, 87.680], ["M9", 129.280, 82.480],
  ["M9", 129.280, 87.680], ["M9", 134.480, 82.480], ["M9", 134.480, 87.680], ["M9", 124.080, 129.280],
  ["M9", 124.080, 134.480], ["M9", 124.080, 139.680], ["M9", 129.280, 129.280], ["M9", 129.280, 134.480],
  ["M9", 129.280, 139.680], ["M9", 134.480, 129.280], ["M9", 134.480, 134.480], ["M9", 134.480, 139.680],
  ["M9", 176.080, 30.480], ["M9", 176.080, 35.680], ["M9", 176.080, 40.880], ["M9", 181.280, 30.480],
  ["M9", 181.280, 35.680], ["M9", 181.280, 40.880], ["M9", 176.080, 82.480], ["M9", 176.080, 87.680],
  ["M9", 181.280, 82.480], ["M9", 181.280, 87.680], ["M9", 176.080, 129.280], ["M9", 176.080, 134.480],
  ["M9", 176.080, 139.680], ["M9", 181.280, 129.280], ["M9", 181.280, 134.480], ["M9", 181.280, 139.680],
]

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

# GOALS OF RELEASE 1.1
# Area and power recovered in the clock tree, the scan order and the hold
# repair, against release 1.0 (run R17: 9,678.7 um2, 66.59 mW in the
# sustained workload). Hold keeps 6 ps at FF on every endpoint, ports
# included, because flat timing at the SoC loses 4 to 6 ps inside a block.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cell_area_um2"
max = 9500.0

[[goal]]
figure = "power_mw"
max = 66.59
