include = "signoff/dfr_top.limits.toml"
design = "design.json"

[files]
synth = "build/dfr_top/synth/dfr_top.v"
def = "build/dfr_top/final/dfr_top.def"
gds = "build/dfr_top/final/dfr_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "dfr_carrier"
lef = "build/dfr_carrier/views/dfr_carrier.lef"
gds = "build/dfr_carrier/final/dfr_carrier.gds"
lib = { slow = "build/dfr_carrier/views/dfr_carrier_slow.lib", typical = "build/dfr_carrier/views/dfr_carrier_typ.lib", fast = "build/dfr_carrier/views/dfr_carrier_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dfr_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dfr_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dfr_top/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfr_top/mbist.sdc"]

# Functional ports in the scan modes keep their functional budgets, and the scan ports in the
# functional modes get the core's, since the specification gives each only for its own modes.
[[timing.port]]
name = "car*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "dec*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.1]

# Resets in the scan modes come straight from their ports and keep the budget of their own
# interface: the core's, the AHB's and the TAP's.
[[timing.port]]
name = "rst_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.7]

# hresetn is released in step with hclk, as AHB-Lite requires, and keeps the AHB budget in
# every mode.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "trst_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]

# Supply taps: six a rail on TopMetal2, VDD at 1/6, 1/2 and 5/6 of the south and west edges and
# each VSS tap 50 um east or north of its VDD tap. The top's power-grid stage writes the same list
# to build/dfr_top/reports/power_sources.toml from the outline it builds.
[power]
sources.VDD = [["TopMetal2", 857.84, 8.00], ["TopMetal2", 6.00, 848.00], ["TopMetal2", 2573.52, 8.00], ["TopMetal2", 6.00, 2568.00], ["TopMetal2", 4289.20, 8.00], ["TopMetal2", 6.00, 4288.00]]
sources.VSS = [["TopMetal2", 907.84, 28.00], ["TopMetal2", 6.00, 908.00], ["TopMetal2", 2623.52, 28.00], ["TopMetal2", 6.00, 2628.00], ["TopMetal2", 4339.20, 28.00], ["TopMetal2", 6.00, 4348.00]]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits wherever a chain passes from one clock tree or domain to another"

# AHB-Lite slaves serve SEQ and NONSEQ transfers alike, so HTRANS[0] has no use here.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike; only HTRANS[1] tells an active transfer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# A planted fault in one SRAM cell must be found by the BIST with its macro, address and bit.
[[fault]]
name = "sram_cell"
patch = "tests/faults/sram_cell.patch"
command = "bash tests/faults/run_mbist.sh"
says = "macro 9 address 1234 bit 37"
