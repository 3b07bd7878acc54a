#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Testbench runs at LANES = 8
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lanes_8}
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
patch_file=$root/tests/faults/point_control_release_1_5.patch

# Runs of design.json left out, and runs that check no result, which the
# failing form does not judge
skipped=""
resultless="chain_reset"

case "${1:-}" in
    "")            mode=pass ;;
    --expect-fail) mode=fail ;;
    *)             echo "usage: $0 [--expect-fail]" >&2; exit 2 ;;
esac

. "$root/tools/sim.sh"
cd "$root"
work=$build/$mode
rm -rf "$work"
mkdir -p "$work"

# The failing form puts release 1.5's point control back in a copy
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "$mode" = fail ]; then
    mkdir -p "$work/rtl"
    cp rtl/point_control.sv "$work/rtl/point_control.sv"
    if ! patch -p1 -s -d "$work" --no-backup-if-mismatch < "$patch_file" \
            || cmp -s rtl/point_control.sv "$work/rtl/point_control.sv"; then
        echo "LANES_8 FAIL: $patch_file does not apply to rtl/point_control.sv"
        exit 1
    fi
    rtl=$(echo "$rtl" | sed "s|^rtl/point_control.sv$|$work/rtl/point_control.sv|")
fi

# The committed bench instantiates the design without parameters, so the
# copy passes LANES on, and fails unless exactly one line was changed
bench_line='^    kinross dut ($'
sed "s/$bench_line/    kinross #(.LANES(LANES)) dut (/" tb/kinross_tb.sv > "$work/kinross_tb.sv"
if [ "$(grep -c "$bench_line" tb/kinross_tb.sv)" -ne 1 ] \
        || [ "$(grep -c 'kinross #(.LANES(LANES)) dut ($' "$work/kinross_tb.sv")" -ne 1 ] \
        || [ "$(diff tb/kinross_tb.sv "$work/kinross_tb.sv" | grep -c '^[<>]')" -ne 2 ]; then
    echo "LANES_8 FAIL: the design's instance line of tb/kinross_tb.sv was not changed exactly once"
    exit 1
fi

# File list
{
    echo "$rtl" | sed "s|^rtl/|$root/rtl/|"
    echo "$root/tb/models/sg13g2_slgcp_1.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
        | sed "s|^tb/kinross_tb.sv$|$work/kinross_tb.sv|; s|^tb/|$root/tb/|"
} > "$work/files.f"
if [ "$(grep -c "^$work/kinross_tb.sv$" "$work/files.f")" -ne 1 ]; then
    echo "LANES_8 FAIL: the bench copy is not in the file list"
    exit 1
fi

# Runs of design.json, each with its own plusargs
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
    > "$work/plusargs.txt"
runs=()
while read -r plusargs; do
    name=$(echo "$plusargs" | sed -n 's/^+test=\([a-z0-9_]*\).*/\1/p')
    if [ -z "$name" ]; then
        echo "LANES_8 FAIL: no +test= in the plusargs '$plusargs'"
        exit 1
    fi
    case " $skipped " in
        *" $name "*) continue ;;
    esac
    runs+=("$name")
    echo "$plusargs" > "$work/$name.plusargs"
done < "$work/plusargs.txt"

run_one() {
    local name=$1 status=0
    timeout 600 $SIMULATOR_RUN -f "$work/files.f" -DFUNCTIONAL --top kinross_tb -G LANES=8 --seed 1 \
        $(cat "$work/$name.plusargs") +cases=tests/cases/lanes_8 +period_ns=8 \
        > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q "BENCH FAIL" "$work/$name.log" && ! grep -q "^ERROR" "$work/$name.log"; then
        echo pass > "$work/$name.result"
    else
        echo "fail $status" > "$work/$name.result"
    fi
}

start=$(date +%s)
for name in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_one "$name" &
done
wait

passed=""
failed=""
for name in "${runs[@]}"; do
    result=$(cat "$work/$name.result" 2>/dev/null || echo "fail none")
    if [ "$result" = pass ]; then
        echo "lanes_8: $name passed"
        passed="$passed $name"
    else
        first=$(grep -m 1 "BENCH FAIL" "$work/$name.log" || grep -m 1 -A 1 "^ERROR" "$work/$name.log" \
            || tail -n 1 "$work/$name.log")
        first=$(echo "$first" | tr -s ' \n' ' ' | sed 's/ $//')
        echo "lanes_8: $name failed (exit ${result#fail }): $first"
        failed="$failed $name"
    fi
done
elapsed=$(( $(date +%s) - start ))

# On release 1.5's point control every run that checks results must fail
if [ "$mode" = fail ]; then
    missed=""
    for name in $passed; do
        case " $resultless " in
            *" $name "*) ;;
            *) missed="$missed $name" ;;
        esac
    done
    if [ -n "$missed" ]; then
        echo "LANES_8 FAIL: release 1.5's point control passed:$missed (${elapsed} s)"
        exit 1
    fi
    echo "LANES_8: release 1.5's point control failed$failed, as it must (${elapsed} s)"
    exit 0
fi
if [ -n "$failed" ]; then
    echo "LANES_8 FAIL:$failed (${elapsed} s)"
    exit 1
fi
echo "LANES_8 PASS: ${#runs[@]} runs (${elapsed} s), left out: ${skipped:-none}"
