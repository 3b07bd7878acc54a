#!/bin/sh
# ----------------------------------------------------------------------------
# front_end_run.sh
# Build and run the front-end testbench
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/front_end"

mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert -j 2 --top-module front_end_tb -Mdir "$build/obj" \
    --timescale 1ns/1ps tests/unit/front_end_waivers.vlt \
    rtl/synchronizer.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v \
    rtl/input_capture.sv rtl/nco.sv rtl/mixer.sv rtl/cic_decimator.sv rtl/front_end.sv \
    tests/unit/front_end_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vfront_end_tb" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q "front_end PASS"
