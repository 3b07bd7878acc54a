#!/bin/sh
# ----------------------------------------------------------------------------
# cic_slices_run.sh
# CIC slice proof and its failing variants
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/cic_slices}

mkdir -p "$build"
cd "$root"

# Proof on the RTL
python3 tests/unit/cic_slices_proof.py --build "$build"

# Every wrong variant must give a counterexample (exit 1). Exit 0 is a
# variant proved, and any other exit is a run that gave no verdict.
for variant in slice_0_above_16 slice_1_above_128 slice_1_above_32 \
               top_bit_base_low top_bit_slice_1_low carry_in_not_held; do
    status=0
    python3 tests/unit/cic_slices_proof.py --variant "$variant" --build "$build" || status=$?
    if [ "$status" -eq 0 ]; then
        echo "cic_slices FAIL: the wrong variant $variant was proved"
        exit 1
    fi
    if [ "$status" -ne 1 ]; then
        echo "cic_slices FAIL: the variant $variant gave no verdict"
        exit 1
    fi
done

echo "cic_slices PASS"
