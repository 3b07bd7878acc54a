#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Models against routed timing, or a moved arc with --expect-fail
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS_DIR:-${BUILD_DIR:-build/kinross_1_6}/views}
work=${VIEWS_WORK:-${BUILD_DIR:-build/kinross_1_6}/views_work}
build=${BUILD:-$work/expect_fail}
tolerance=${VIEWS_TOLERANCE:-3}
design=kinross

case "${1:-}" in
    "")            mode=pass ;;
    --expect-fail) mode=fail ;;
    *)             echo "usage: $0 [--expect-fail]" >&2; exit 2 ;;
esac

cd "$root"

if [ "$mode" = pass ]; then
    pairs=()
    for corner in slow typ fast; do
        pairs+=("$views/${design}_$corner.lib" "$work/${design}_${corner}_routed.csv")
    done
    python3 flow/check_views.py --tolerance "$tolerance" "${pairs[@]}"
    exit
fi

# Minimum period of sample_clk, rising edge, 10% long
mkdir -p "$build"
moved="$build/${design}_slow_moved.lib"
log="$build/check_views.log"
python3 tests/views/move_arc.py --pin sample_clk --timing-type minimum_period \
    --table rise_constraint --factor 1.10 "$views/${design}_slow.lib" "$moved"

status=0
python3 flow/check_views.py --tolerance "$tolerance" "$moved" "$work/${design}_slow_routed.csv" \
    > "$log" 2>&1 || status=$?
cat "$log"

failures=$(grep -c '^FAIL ' "$log" || true)
if [ "$status" -eq 1 ] && [ "$failures" -eq 1 ] \
    && grep -q "^FAIL $moved sample_clk minimum_period rise from sample_clk: model" "$log"; then
    echo "VIEWS: the moved arc was caught, and no other, as it must be"
    exit 0
fi
echo "VIEWS FAIL: exit $status with $failures failures, where only the moved arc must fail, see $log"
exit 1
