# Carrier partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 0.8              # this level's half of 1.6% at BIST power, which is 2% at 1.25 times BIST power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=mbist"        # BIST with all four banks cycling draws the most current

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Outline: four 2048x64 banks and the standard cells at 52% utilization of the core less the
# banks (1.97 mm2 of banks and about 0.46 mm2 of cells)
[[goal]]
figure = "die_area_um2"
max = 2850000
