#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Kept-register proof on a netlist with one gate changed
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-build/kinross_1_1}
work=$build/prove_kept_fails
lefs=${ECO_LEFS:?ECO_LEFS must name the LEF views}
liberty=${LIBERTY:?LIBERTY must name the Liberty view}
threads=${THREADS:-8}

cd "$root"
mkdir -p "$work"

# One NAND2 of a kept 12 x 18 product made AND2
# shellcheck disable=SC2086
python3 tests/prove_kept/mutate.py "$build/6_final.v" "$work/6_final_mutated.v" \
    --listing "$build/eco_classes/unproved.txt" --pattern "lane.partial_low" \
    --group-listing "$work/listed.txt" --lef $lefs > "$work/mutate.log"
cat "$work/mutate.log"
register=$(tail -n 1 "$work/mutate.log")

status=0
# shellcheck disable=SC2086
python3 flow/prove_kept.py --final "$work/6_final_mutated.v" --synth "$build/1_synth.v" --lef $lefs \
    --liberty "$liberty" --listed "$work/listed.txt" --threads "$threads" > "$work/prove_kept.log" 2>&1 || status=$?
cat "$work/prove_kept.log"

if [ "$status" -eq 1 ] && grep -qF "    FAIL $register: differs" "$work/prove_kept.log" \
    && grep -q '^PROVE_KEPT FAIL' "$work/prove_kept.log"; then
    echo "PROVE_KEPT: the changed gate was caught at $register, as it must be"
    exit 0
fi
echo "PROVE_KEPT: exit $status without a failure at $register, see $work/prove_kept.log"
exit 1
