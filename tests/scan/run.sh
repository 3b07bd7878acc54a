#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/scan_1_2}
seed=${SEED:-1}
damaged_chain=7
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

mode=pass
netlist=""
for argument in "$@"; do
    case "$argument" in
        --expect-fail) mode=fail ;;
        -*)            echo "usage: $0 [--expect-fail] [NETLIST]" >&2; exit 2 ;;
        *)             netlist=$argument ;;
    esac
done
netlist=$(realpath -m "${netlist:-$root/${BUILD_DIR:-build/kinross_1_6}/6_final.v}")
report=$(realpath -m "${REPORT:-$(dirname "$netlist")/reports/scan_chains.txt}")

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$report" ]  || fail "no chain report at $report"

# The flow may rewrite both files during the run, so the run works on copies
work=$build/$mode
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"
cp "$report" "$work/scan_chains.txt"
cd "$root"

# ============================================================================
# Cell models
# ============================================================================

# The clock gate has no function in the Liberty view, so the project's own
# model stands in for it.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! TMPDIR=/tmp yosys -q -l "$work/cells.log" \
        -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    fail "cell models could not be written, see $work/cells.log"
fi
models="$work/cells.v tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# ============================================================================
# Netlist and chain report
# ============================================================================

design=$work/netlist.v
if [ "$mode" = fail ]; then
    python3 tests/scan/scan_chains.py "$design" "$work/scan_chains.txt" \
        --lengths "$work/lengths.memh" --damage "$damaged_chain" --output "$work/damaged.v" \
        || fail "the netlist copy could not be damaged"
    design=$work/damaged.v
fi

trace=0
python3 tests/scan/scan_chains.py "$design" "$work/scan_chains.txt" --lengths "$work/lengths.memh" \
    | tee "$work/trace.log" || trace=$?

# ============================================================================
# Build
# ============================================================================

start=$SECONDS
if ! verilator --binary --timing -j 4 --threads 1 -DFUNCTIONAL \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir "$work/obj" \
        $models "$design" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "build, see $work/build.log"
fi
echo "SCAN: built in $((SECONDS - start)) s"

# ============================================================================
# Run
# ============================================================================

start=$SECONDS
status=0
timeout 600 "$work/obj/Vscan_shift_tb" +lengths="$work/lengths.memh" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/run.log" 2>&1 || status=$?
echo "SCAN: simulated in $((SECONDS - start)) s"
grep "^SCAN" "$work/run.log" || tail -n 20 "$work/run.log"

simulated=0
grep -q "^SCAN PASS" "$work/run.log" && [ "$status" -eq 0 ] && simulated=1

if [ "$mode" = fail ]; then
    caught=$(grep -c "^SCAN FAIL: chain" "$work/run.log" || true)
    if [ "$trace" -ne 0 ] && grep -q "^SCAN FAIL: chain $damaged_chain holds" "$work/trace.log" \
            && [ "$simulated" -eq 0 ] && [ "$caught" -eq 1 ] \
            && grep -q "^SCAN FAIL: chain $damaged_chain " "$work/run.log"; then
        echo "SCAN: the damaged chain $damaged_chain was caught by the trace and the simulation, as it must be"
        exit 0
    fi
    fail "the damaged chain $damaged_chain went unnoticed (trace exit $trace, $caught chains failed in simulation), see $work"
fi

if [ "$trace" -ne 0 ] || [ "$simulated" -ne 1 ]; then
    fail "trace exit $trace, simulation exit $status, see $work/trace.log and $work/run.log"
fi
