#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh
# Mask list, and its failure on a GDS with one cell moved
# ----------------------------------------------------------------------------
set -euo pipefail

old=$1
new=$2
work=$3
mkdir -p "$work"

mask_list() {
    python3 flow/mask_list.py --old "$old" --new "$1" --xor "$work/$2.oas" \
        --map "$PLATFORM_DIR/sg13g2.map" --properties "$PLATFORM_DIR/sg13g2.lyp" \
        --held TopMetal1,TopVia1,TopMetal2,TopVia2 --threads "${THREADS:-4}" --report "$work/$2.txt"
}

if [ "${4:-}" != "--expect-fail" ]; then
    mask_list "$new" mask_list
    exit
fi

python3 tests/mask_list/move_cell.py "$new" "$work/moved.gds"
if mask_list "$work/moved.gds" moved; then
    echo "MASK LIST: the moved cell was not caught"
    exit 1
fi
grep -q '^FAIL: .*base layer' "$work/moved.txt" || { echo "MASK LIST: no base layer failed"; exit 1; }
echo "MASK LIST: the moved cell was caught on the base layers, as it must be"
