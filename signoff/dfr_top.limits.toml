# Deframer top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 0.8              # this level's half of 1.6% at BIST power, which is 2% at 1.25 times BIST power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
workload = "test=mbist"        # BIST with all sixteen banks cycling draws the most current

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Port budgets
[[timing.port]]
name = "car*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "dec*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The TAP is operated in the functional and BIST modes. In scan shift and capture it only holds
# SCAN_CFG and shifts no data register, so TDO, which IEEE 1149.1 launches at the falling edge
# of tck, carries nothing there; its inputs keep their budget in every mode.
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "tap_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput, latency and BIST time
[[goal]]
figure = "bench_drain_cycles"  # a normal QPSK frame, first to last word, ready held high
max = 6500

[[goal]]
figure = "bench_max_grant_latency"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 48000

# Outline: an L of side three partitions and two 40 um channels (S = 5,147 um), less its
# northeast quarter; die_area_um2 is its bounding box, S squared.
[[goal]]
figure = "die_area_um2"
max = 26510000
