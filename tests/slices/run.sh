#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Bench runs at the CIC slice thresholds
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/slices}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases="r8 r9 r64 r65 r512 r513"

case "${1:-}" in
    "")            mode=pass ;;
    --expect-fail) mode=fail ;;
    *)             echo "usage: $0 [--expect-fail]" >&2; exit 2 ;;
esac

. "$root/tools/sim.sh"
cd "$root"

# The failing form switches slice 1 on from R = 17 in a copy of the
# decimator, so the run at R = 9 must wrap
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build/$mode"
if [ "$mode" = fail ]; then
    sed 's/cic_ratio > 13.d8}/cic_ratio > 13'"'"'d16}/' rtl/cic_decimator.sv > "$build/fail/cic_decimator.sv"
    if cmp -s rtl/cic_decimator.sv "$build/fail/cic_decimator.sv"; then
        echo "SLICES FAIL: the slice 1 threshold was not found in rtl/cic_decimator.sv"
        exit 1
    fi
    rtl=$(echo "$rtl" | sed "s|^rtl/cic_decimator.sv$|$build/fail/cic_decimator.sv|")
fi

# File list
{
    echo "$rtl" | sed "s|^rtl/|$root/rtl/|"
    echo "$root/tb/models/sg13g2_slgcp_1.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' | sed "s|^|$root/|"
} > "$build/$mode/files.f"

# Runs
failed=""
for name in $cases; do
    log="$build/$mode/$name.log"
    status=0
    timeout 300 $SIMULATOR_RUN -f "$build/$mode/files.f" -DFUNCTIONAL --top kinross_tb --seed 1 \
        +test=ratio4096 +cases=tests/cases/ratio_slices/$name +period_ns=8 > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "slices: $name passed"
    else
        echo "slices: $name failed (exit $status), see $log"
        failed="$failed $name"
    fi
done

if [ "$mode" = fail ]; then
    case " $failed " in
        *" r9 "*) echo "SLICES: the late slice 1 was caught at R = 9, as it must be"; exit 0 ;;
    esac
    echo "SLICES FAIL: slice 1 switched on from R = 17 went unnoticed"
    exit 1
fi
if [ -n "$failed" ]; then
    echo "SLICES FAIL:$failed"
    exit 1
fi
echo "SLICES PASS"
