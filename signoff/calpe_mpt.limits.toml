kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[timing]
max_delay_ns = 0.94118             # clock crossings and asynchronous inputs within one compute period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118                # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS
[[timing.port]]
name = "fft*"
modes = ["func"]
input_ns = [0.0, 0.376]            # adjacent FFT engines

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "steer_*"
modes = ["func"]
output_ns = [0.0, 0.518]           # steering controller across the die

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# LAYOUT
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

# GOALS
[[goal]]
figure = "bench_max_steer_latency_cycles"
max = 1202

[[goal]]
figure = "bench_throughput_pct"
min = 100.0                        # every offered bin leaves on the sum beam at the input rate

[[goal]]
figure = "die_area_um2"
min = 33797.0
max = 33865.0                      # outline fixed at RTL freeze: 231.606 x 146.070 um, 52% start, 1.6:1
