include = "signoff/dfr_top.limits.toml"
design = "design.json"
# The top's GDS holds four partitions and sixteen SRAMs; DRC and LVS take several times a block's time.
patience = 3

[files]
synth = "build/dfr_top/synth/dfr_top.v"
def = "build/dfr_top/final/dfr_top.def"
gds = "build/dfr_top/final/dfr_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/dfr_sram_model.sv"]

# The kit's extra DRC rules ran out of memory on the whole top (24 GB for one of the six tiles'
# decks, killed); a release of a design over 10,000 cells leaves them out too.
[decks]
extra_rules = false
density = true

[[macro]]
name = "dfr_carrier"
lef = "build/dfr_carrier/views/dfr_carrier.lef"
gds = "build/dfr_carrier/final/dfr_carrier.gds"
# LVS takes the partition's inside from its own passed run on the same GDS. Its SPICE netlist
# (build/dfr_carrier/final/dfr_carrier.cdl) is not given: LVS then flattens the partition with its
# four SRAMs into one layout of 5 GB, whose extraction had read 2.9 GB of it after an hour
# (runs/top_antenna_lvs_inside.rst).
lib = { slow = "build/dfr_carrier/views/dfr_carrier_slow.lib", typical = "build/dfr_carrier/views/dfr_carrier_typ.lib", fast = "build/dfr_carrier/views/dfr_carrier_fast.lib" }

# Generated tables of the integration notes and the scan-chain definition, from the final layout,
# netlists and chain files (make doc-pins doc-scan doc-clock-gating). The supply table reads this
# run's own reports, so check-docs holds it instead.
[[rebuilt]]
committed = "doc/integration_pin*.rst"
built = "build/docs/integration_pin*.rst"

[[rebuilt]]
committed = "doc/integration_clock_gating.rst"
built = "build/docs/integration_clock_gating.rst"

[[rebuilt]]
committed = "doc/scan_definition_chains.rst"
built = "build/docs/scan_definition_chains.rst"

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

# In the scan modes the TAP only holds SCAN_CFG, with tck held or the TAP in Run-Test/Idle, so
# TDO carries nothing there. The tester strobes it with every other output of those modes, at the
# scan ports' 16 ns.
[[timing.port]]
name = "tap_tdo"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "trst_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]

# Supply taps: six a rail on TopMetal2, VDD at 1/6, 1/2 and 5/6 of the south and west edges and
# each VSS tap 50 um east or north of its VDD tap. The top's power-grid stage writes the same list
# to build/dfr_top/reports/power_sources.toml from the outline it builds.
[power]
# The BIST run goes on with traffic once the BIST is done; power is counted over the BIST alone,
# between the times that the testbench prints when it sees the BIST running and done.
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
# Each partition at the BIST power of its own run (figure power_mw of the partition's whole
# run on the same commit), stated here so that the top's run does not depend on which partition
# report lies in the build folder while both run.
macro_mw = { dfr_carrier = 53.68 }
sources.VDD = [["TopMetal2", 857.84, 8.00], ["TopMetal2", 6.00, 848.00], ["TopMetal2", 2573.52, 8.00], ["TopMetal2", 6.00, 2568.00], ["TopMetal2", 4289.20, 8.00], ["TopMetal2", 6.00, 4288.00]]
sources.VSS = [["TopMetal2", 907.84, 28.00], ["TopMetal2", 6.00, 908.00], ["TopMetal2", 2623.52, 28.00], ["TopMetal2", 6.00, 2628.00], ["TopMetal2", 4339.20, 28.00], ["TopMetal2", 6.00, 4348.00]]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits wherever a chain passes from one clock tree or domain to another"

# Crossings between clk, hclk and tck, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
to = ["u_core_reset.meta", "u_core_reset.sync_n"]
reason = "rst_n asserts at once and is released through the core's two-stage reset synchronizer; in the scan modes that synchronizer is bypassed and the port is timed against its clock"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
to = ["u_tap_reset.meta", "u_tap_reset.sync_n"]
reason = "trst_n asserts at once and is released through the TAP's two-stage reset synchronizer; in the scan modes that synchronizer is bypassed and the port is timed against its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_h", "u_bridge.ack_c", "u_bridge.ready_c", "u_bridge.fabric_up_h"]
reason = "the register bridge's four-phase handshake between hclk and clk: request, acknowledge, ready, and the fabric end's out-of-reset level, each through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_req", "u_tap.tap_up", "u_mbist.run_ack", "u_mbist.run_ready", "u_mbist.started", "u_mbist.done"]
reason = "the TAP's BIST handshake between tck and clk: request, TAP out of reset, acknowledge, ready, and the started and done status levels, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_hold", "u_bridge.wdata_hold", "u_bridge.write_hold"]
reason = "address, data and direction are held from the request until the acknowledge returns, and the core end reads them only in the cycle that the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "read data is held from the acknowledge until the next request, and the fabric end loads it only when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_pass", "u_mbist.result_macro", "u_mbist.result_addr", "u_mbist.result_bit"]
to = ["u_tap.dr"]
reason = "the BIST result is loaded at the clk edge at which done rises and holds until the next run ends, since a core reset does not clear it; the TAP captures it into its data register only while it shows done (the synchronized done, or for one more tck the done before it while started is still set), which begins two tck after the load and ends within five tck of the next run's start, a whole run before the result can change"

# AHB-Lite slaves serve SEQ and NONSEQ transfers alike, so HTRANS[0] has no use here.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike; only HTRANS[1] tells an active transfer"

# No register field lies above bit 17, so the bridge carries 18 bits of write data.
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest register field is 18 bits (the Gold seeds); write data above bit 17 is ignored, as the register map states"

[[inserted]]
hold = { scan_en = 0, "u_car*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; each partition's scan inputs are then fed from the top's chains through lockup latches, and a partition reads them only while scan_en is 1"

# A planted fault in one SRAM cell must be found by the BIST with its macro, address and bit.
[[fault]]
name = "sram_cell"
patch = "tests/faults/sram_cell.patch"
command = "bash tests/faults/run_mbist.sh"
says = "macro 9 address 1234 bit 37"
