#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Pass start and drop cycles at one LANES value, over a range of ratios
# ----------------------------------------------------------------------------
# usage: run.sh [--swaps] LANES R_FIRST R_LAST [LARGE_RATIOS]
#   LARGE_RATIOS: a list such as 64,257; --swaps: PULSE_PERIOD writes
#   performed around swapping pass starts

set -euo pipefail

mode=""
case "${1:-}" in
    --swaps)      mode=+swaps; shift ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=$1
r_first=$2
r_last=$3
large=${4:-}
build=${BUILD:-$root/build/lane_timing}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
name=lanes${lanes}_r${r_first}_${r_last}${large:+_large}${mode:+_${mode#+}}

. "$root/tools/sim.sh"
cd "$root"
mkdir -p "$build"

{
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^|$root/|"
    echo "$root/tb/models/sg13g2_slgcp_1.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$root/tb/kinross_bench_pkg.sv"
    echo "$root/tb/register_master.sv"
    echo "$root/tests/lane_timing/lane_timing_tb.sv"
} > "$build/$name.f"

status=0
sim_measure "$build/$name.log" "$build/$name.f" lane_timing_tb LANES="$lanes" \
    +r_first="$r_first" +r_last="$r_last" ${large:++large=$large} $mode || status=1
if [ "$status" -ne 0 ] || grep -q "^LANE_TIMING FAIL" "$build/$name.log" \
        || ! grep -q "^LANE_TIMING DONE" "$build/$name.log"; then
    echo "lane timing: $name failed (exit $status), see $build/$name.log"
    tail -n 5 "$build/$name.log"
    exit 1
fi
echo "lane timing: $name done, $(grep -c '^CONFIG' "$build/$name.log") configurations"
