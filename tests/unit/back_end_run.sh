#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# back_end_run.sh
# Lint, build and run the back end unit test
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/back_end}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

rtl="rtl/back_end.sv rtl/output_pacer.sv rtl/point_control.sv rtl/point_averager.sv
     rtl/ratio_unit.sv rtl/fp32_divider.sv rtl/result_buffer.sv rtl/result_chain.sv
     rtl/clock_gate.sv rtl/sram_256x64.sv"
models="tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

cd "$root"
mkdir -p "$build"

# Lint
verilator --lint-only -Wall -DFUNCTIONAL tests/unit/back_end_waivers.vlt \
    --top-module back_end $rtl $models

# Parse for synthesis
yosys -q -l "$build/yosys.log" -p "read_liberty -lib $cells/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib;
    read_liberty -lib $cells/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib;
    read_slang $(echo $rtl); hierarchy -check -top back_end"

# Build and run
verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module back_end_tb -Mdir "$build/obj" tests/unit/back_end_tb.sv $rtl $models > "$build/build.log"
(cd "$build" && ./obj/Vback_end_tb +seed="$seed") | tee "$build/run.log"
grep -q "^back_end PASS" "$build/run.log"

# Ratio cases against the reference model
python3 tests/unit/back_end_ratio_check.py "$build/back_end_ratio_cases.txt"
