#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# ECO checks on damaged inputs, each of which must fail
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

case "${1:-}" in
    --expect-fail) ;;
    *)             echo "usage: $0 --expect-fail" >&2; exit 2 ;;
esac

good=${ECO_DIR:-build/eco_1_4}
edits=${ECO_EDITS:-flow/eco_edits.tcl}
start=${ECO_START_DEF:-build/start/6_final.def}
held=${ECO_HOLD_DEF:-build/eco_hold/6_final_held.def}
work=${BUILD:-build/eco_fails}
lef_dir=${FLOW_HOME:?FLOW_HOME must be set}/platforms/ihp-sg13g2/lef
layers="Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5"
access_layers="Metal1"

for file in "$good/6_eco.def" "$good/6_eco.v" "$good/6_start.v" "$good/eco_touched.txt" "$good/eco_moves.txt" "$held"; do
    [ -f "$file" ] || { echo "ECO FAILS: no $file; run make eco first"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
caught=0
missed=()

# $1 case, $2 message that the log must hold; the command follows.
expect_fail() {
    local name=$1 message=$2 log=$work/$1/check.log
    shift 2
    mkdir -p "$work/$name"
    if "$@" > "$log" 2>&1; then
        echo "ECO FAILS: $name passed, where it must fail (see $log)"
        missed+=("$name")
    elif grep -rqF -- "$message" "$log" "$work/$name"/*.log 2>/dev/null; then
        echo "ECO FAILS: $name failed as it must: $message"
        caught=$((caught + 1))
    else
        echo "ECO FAILS: $name failed without '$message' (see $log)"
        missed+=("$name")
    fi
}

case_dir() {
    mkdir -p "$work/$1"
    cp "$good/eco_touched.txt" "$good/eco_moves.txt" "$work/$1/"
    echo "$work/$1"
}

byte_check() {
    python3 flow/eco_check.py --start "$start" --patched "$1" --touched "$2" \
        --tech-lef "$lef_dir/sg13g2_tech.lef" --layers "$layers" --access-layers "$access_layers" \
        --report "$(dirname "$2")/eco_check.txt"
}

readback() {
    make -s eco-step-readback ECO_DIR="$1" ECO_PATCHED_DEF="$2" ECO_EDITS="$edits" ${3:+PLATFORM_DIR=$3}
}

# ============================================================================
# Byte identity
# ============================================================================

dir=$(case_dir untouched_net)
python3 tests/eco/bad_inputs.py shift "$good/6_eco.def" "$dir/6_eco.def" --net _000002_
expect_fail untouched_net "not listed ['_000002_']" byte_check "$dir/6_eco.def" "$dir/eco_touched.txt"

dir=$(case_dir component)
python3 tests/eco/bad_inputs.py move "$good/6_eco.def" "$dir/6_eco.def" --inst spare_10_buf_2_0
expect_fail component "the sections ahead of NETS differ" byte_check "$dir/6_eco.def" "$dir/eco_touched.txt"

dir=$(case_dir touched_list)
grep -v -x net32084 "$good/eco_touched.txt" > "$dir/eco_touched.txt"
expect_fail touched_list "not listed ['net32084']" byte_check "$good/6_eco.def" "$dir/eco_touched.txt"

# A TopMetal1 patch and a Metal1 patch on a new net
dir=$(case_dir layers)
python3 tests/eco/bad_inputs.py patch "$good/6_eco.def" "$dir/top.def" --net eco_dropped_next \
    --statement "TopMetal1 ( 1650000 400000 ) RECT ( 0 0 1640 1640 )"
python3 tests/eco/bad_inputs.py patch "$dir/top.def" "$dir/6_eco.def" --net eco_dropped_next \
    --statement "Metal1 ( 1650000 400000 ) RECT ( 0 0 200 200 )"
expect_fail layers "new wiring lies on ['TopMetal1']" byte_check "$dir/6_eco.def" "$dir/eco_touched.txt"
grep -qF "new wiring runs on Metal1" "$work/layers/check.log" || missed+=("layers without the Metal1 fault")

# ============================================================================
# Route
# ============================================================================

# A held Metal1 rectangle of another net over the D pin of the register
# that the first new net drives (release 1.3's place of the pin)
dir=$(case_dir route_drc)
rm "$dir/eco_touched.txt"
python3 tests/eco/bad_inputs.py block "$held" "$dir/held.def" --net _000002_ \
    --statement "+ ROUTED + RECT Metal1 ( 1533945 542400 ) ( 1534360 542920 )"
expect_fail route_drc "violations left after detailed routing" \
    make -s eco-step-route ECO_DIR="$dir" ECO_HOLD_DEF="$dir/held.def" ECO_EDITS="$edits"
[ ! -e "$dir/eco_touched.txt" ] || missed+=("route_drc wrote its result")

# Antenna ratios a hundredth of the kit's, in a copy of the LEF folder
platform=$work/platform
mkdir -p "$platform/lef"
ln -sf "$lef_dir"/*.lef "$platform/lef/"
rm "$platform/lef/sg13g2_tech.lef"
python3 tests/eco/bad_inputs.py antenna-lef "$lef_dir/sg13g2_tech.lef" "$platform/lef/sg13g2_tech.lef"

dir=$(case_dir route_antenna)
rm "$dir/eco_touched.txt"
expect_fail route_antenna "antenna violations on the touched nets; a diode would be a new cell" \
    make -s eco-step-route ECO_DIR="$dir" ECO_HOLD_DEF="$held" ECO_EDITS="$edits" PLATFORM_DIR="$platform"
[ ! -e "$dir/eco_touched.txt" ] || missed+=("route_antenna wrote its result")

# ============================================================================
# Read-back
# ============================================================================

dir=$(case_dir readback_antenna)
expect_fail readback_antenna "antenna violations on the touched nets" readback "$dir" "$good/6_eco.def" "$platform"

dir=$(case_dir readback_open)
python3 tests/eco/bad_inputs.py drop-via "$good/6_eco.def" "$dir/6_eco.def" --net eco_dropped_next
expect_fail readback_open "wiring check:" readback "$dir" "$dir/6_eco.def"

dir=$(case_dir readback_placement)
python3 tests/eco/bad_inputs.py move "$good/6_eco.def" "$dir/6_eco.def" --inst spare_10_nand2_2_1 --onto spare_10_nand2_2_0
expect_fail readback_placement "check_placement" readback "$dir" "$dir/6_eco.def"

# A patch of a new net over a Metal3 wire of _029776_, inside the checked box
dir=$(case_dir readback_drc)
python3 tests/eco/bad_inputs.py patch "$good/6_eco.def" "$dir/6_eco.def" --net eco_dropped_next \
    --statement "Metal3 ( 1516800 645120 ) RECT ( 0 -100 2880 100 )"
expect_fail readback_drc "violations around the touched nets" readback "$dir" "$dir/6_eco.def"

# A new net's Metal5 patch 0.3 um from a clock wire whose rule asks 0.44
dir=$(case_dir readback_clock)
python3 tests/eco/bad_inputs.py patch "$good/6_eco.def" "$dir/6_eco.def" --net eco_dropped_next \
    --statement "Metal5 ( 1650000 576740 ) RECT ( 0 -100 1000 100 )"
expect_fail readback_clock "too close to clock nets" readback "$dir" "$dir/6_eco.def"

dir=$(case_dir readback_edits)
sed 's/eco_connect spare_10_mux2_1_0 A1 net32084/eco_connect spare_10_mux2_1_0 A1 _029774_/' "$edits" > "$dir/edits.tcl"
grep -q "A1 _029774_" "$dir/edits.tcl"
expect_fail readback_edits "spare_10_mux2_1_0/A1 is on net32084, not _029774_" \
    make -s eco-step-readback ECO_DIR="$dir" ECO_PATCHED_DEF="$good/6_eco.def" ECO_EDITS="$dir/edits.tcl"

# ============================================================================
# Netlist
# ============================================================================

dir=$(case_dir netlist)
python3 tests/eco/bad_inputs.py netlist-pin "$good/6_eco.v" "$dir/6_eco.v" --inst spare_10_nand2_2_0 --pin A --net net32084
expect_fail netlist "spare_10_nand2_2_0/A moved" \
    python3 flow/eco_netlist_check.py --start "$good/6_start.v" --netlist "$dir/6_eco.v" \
        --moves "$dir/eco_moves.txt" --new-nets "$dir/eco_touched.txt"

if [ ${#missed[@]} -eq 0 ]; then
    echo "ECO FAILS: all $caught damaged inputs were caught"
    exit 0
fi
echo "ECO FAILS: ${#missed[@]} not caught as they must be: ${missed[*]}"
exit 1
