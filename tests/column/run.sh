#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Build and run the four-instance column simulation
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/column}
seed=${SEED:-1}
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root"
mkdir -p "$build"

# Expected results must match the model as it stands
python3 tests/cases/column/make_expected.py --output "$build/expected.memh"
if ! cmp -s "$build/expected.memh" tests/cases/column/expected.memh; then
    echo "COLUMN FAIL: tests/cases/column/expected.memh is out of date, rerun tests/cases/column/make_expected.py"
    exit 1
fi

# Build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if ! verilator --binary --timing -j 4 --threads 1 -DFUNCTIONAL --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style --top-module column_tb -Mdir "$build/obj" \
        tests/column/column_pkg.sv tests/column/column_master.sv $rtl $models \
        tests/column/column_tb.sv > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "COLUMN FAIL: build, see $build/build.log"
    exit 1
fi

# Run
timeout 600 "$build/obj/Vcolumn_tb" +expected=tests/cases/column/expected.memh +seed="$seed" \
    | tee "$build/run.log"
grep -q "^COLUMN PASS" "$build/run.log"
