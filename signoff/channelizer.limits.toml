# Uplink channelizer: the specification's limits for the block level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells. This figure is twice that, because
# synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one sample-clock period.
max_delay_ns = 7.35

# Functional mode
[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan test, shift and capture, both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Sample input from the adjacent digitizer, north edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# Slot output to the downlink synthesizer, south edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# Pass-through bus, west to east
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Beam strap and event outputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Throughput: one frame of 32 bins every 32 sample-clock cycles, never stalled
[[goal]]
figure = "bench_max_cycles_per_frame"
max = 32.0

# Latency from a window's last input sample to its frame's first slot out, delays at zero
[[goal]]
figure = "bench_max_latency_cycles"
max = 88

# The same latency in every run
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# The pass-through bus takes exactly two fabric cycles
[[goal]]
figure = "bench_min_bus_cycles"
min = 2

[[goal]]
figure = "bench_max_bus_cycles"
max = 2

# Outline frozen with the RTL: 1.5:1 at 53% starting utilization, 2004.00 x 1334.34 um
[[goal]]
figure = "die_area_um2"
max = 2675000
