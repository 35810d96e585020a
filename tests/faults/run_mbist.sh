#!/bin/bash
# Builds the testbench in Verilator and runs its memory BIST test; exits 1 unless it passes.
# The fault check of sram_cell.patch runs this in the patched copy, where the run must name
# the planted cell.
set -e
cd "$(dirname "$0")/../.."
out=build/faults/mbist
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="rtl/dfr_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dfr_pkg.sv$')"
bench="tb/dfr_model_pkg.sv tb/dfr_tb_pkg.sv tb/dfr_tb_ahb.sv tb/dfr_tb_tap.sv tb/dfr_tb_source.sv tb/dfr_tb_sink.sv tb/dfr_tb.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL -Itb --top-module dfr_tb --Mdir $out/obj -j 4 -o bench \
  tb/cells/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $rtl $bench > $out/build.log 2>&1
$out/obj/bench +test=mbist +period_ns=11.764 | tee $out/run.log
tail -n 5 $out/run.log | grep -q '^BENCH PASS$'
