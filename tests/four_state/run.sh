#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Four-state reset simulation, or its failing form with --expect-fail
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/four_state}
seed=${SEED:-1}
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

case "${1:-}" in
    "")            mode=pass ;;
    --expect-fail) mode=fail ;;
    *)             echo "usage: $0 [--expect-fail]" >&2; exit 2 ;;
esac

. "$root/tools/sim.sh"

# File list
mkdir -p "$build"
cd "$root"
{
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
        | sed "s|^|$root/|"
    echo "$root/tb/models/sg13g2_slgcp_1.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$root/tests/four_state/four_state_tb.sv"
} > "$build/files.f"

plusargs=""
log="$build/run.log"
if [ "$mode" = fail ]; then
    plusargs="+bad_reset"
    log="$build/expect_fail.log"
fi

# Run
cd "$build"
status=0
timeout 300 $SIMULATOR_RUN -f files.f -DFUNCTIONAL --top four_state_tb --seed "$seed" $plusargs \
    > "$log" 2>&1 || status=$?
grep "FOUR_STATE" "$log" || tail -n 20 "$log"

if [ "$mode" = fail ]; then
    if grep -q "^FOUR_STATE FAIL:" "$log"; then
        echo "FOUR_STATE: the unknown reset was caught, as it must be"
        exit 0
    fi
    echo "FOUR_STATE FAIL: the unknown reset went unnoticed (exit $status), see $log"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^FOUR_STATE PASS" "$log"; then
    echo "FOUR_STATE FAIL: simulation did not pass (exit $status), see $log"
    exit 1
fi
