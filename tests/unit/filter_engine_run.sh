#!/bin/sh
# ----------------------------------------------------------------------------
# filter_engine_run.sh
# Build and run the filter engine testbench
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/filter_engine"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert -j 2 --top-module filter_engine_tb -Mdir "$build/obj" \
    -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v rtl/sram_256x64.sv rtl/sram_512x64.sv \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    rtl/fir_rounding.sv rtl/mac_lane.sv rtl/lane_group.sv rtl/cic_buffer.sv \
    rtl/lane_sequencer.sv rtl/filter_engine.sv \
    tests/unit/filter_engine_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vfilter_engine_tb" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q "filter_engine PASS"
