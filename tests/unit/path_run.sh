#!/bin/sh
# ----------------------------------------------------------------------------
# path_run.sh
# CIC flag proof and its failing variants
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/path}

mkdir -p "$build"
cd "$root"

# Proof on the RTL
python3 tests/unit/path_cic_flag_proof.py --build "$build"

# Every wrong variant must give a counterexample
for variant in mask_low unbounded bound_at_61; do
    if python3 tests/unit/path_cic_flag_proof.py --variant "$variant" --build "$build"; then
        echo "path FAIL: the wrong variant $variant was proved"
        exit 1
    fi
done

echo "path PASS"
