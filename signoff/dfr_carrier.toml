include = "signoff/dfr_carrier.limits.toml"
design = "designs/dfr_carrier.json"

[files]
synth = "build/dfr_carrier/synth/dfr_carrier.v"
def = "build/dfr_carrier/final/dfr_carrier.def"
gds = "build/dfr_carrier/final/dfr_carrier.gds"

# The kit's density rules are chip rules and hold only where every layer is drawn. The partition
# owns Metal1 to Metal5 and TopMetal1, the top owns TopMetal2 over it, so density is judged once,
# by the top's DRC on the merged GDS, which holds the partitions' fill, the top's fill and the
# top's TopMetal2. The partition's GDS and fill are the same either way.
[decks]
density = false

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/dfr_sram_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dfr_carrier/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dfr_carrier/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dfr_carrier/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfr_carrier/mbist.sdc"]

# Port budgets of the partition: every port is registered on both sides, and the partition
# keeps 40% of the core period between its pins and its boundary flops.
[[timing.port]]
name = "*"
input_ns = [0.0, 7.05]
output_ns = [0.0, 7.05]
driver = "sg13g2_buf_2"
load_ff = 20

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
to = ["u_reset_sync.meta", "u_reset_sync.sync_n"]
reason = "rst_n asserts at once and is released through the partition's two-stage reset synchronizer; in the scan modes that synchronizer is bypassed and the port is timed against its clock"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that passes its bit at the falling edge to the next clock tree"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
# The BIST run goes on with traffic once the BIST is done; power is counted over the BIST alone,
# between the times that the testbench prints when it sees the BIST running and done.
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
