#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_all.sh
# Every LANES value: pass starts and drops over R = 8 to 31 with every L2,
# R = 40 and larger ratios at the ends of the L2 range, and writes around
# swapping passes at R = 12 to 20; then the rules' check.
# ----------------------------------------------------------------------------
# usage: run_all.sh [JOBS]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
jobs=${1:-6}
build=${BUILD:-$root/build/lane_timing}
rm -rf "$build"
mkdir -p "$build"
export BUILD=$build

runs=""
for lanes in 4 8 12 16 20; do
    runs="$runs
$lanes 8 31
$lanes 40 40 64,100,257,1000,4096
--swaps $lanes 12 20"
done

echo "$runs" | sed '/^$/d' | xargs -P "$jobs" -L 1 bash "$root/tests/lane_timing/run.sh" > "$build/runs.txt" 2>&1
cat "$build/runs.txt"
python3 "$root/tests/lane_timing/check.py" "$build"/*.log
status=$?
failed=$(grep -c " failed " "$build/runs.txt")
if [ "$failed" -ne 0 ]; then
    echo "LANE_TIMING: $failed runs failed"
    exit 1
fi
exit $status
