#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Capacitance and endpoint traces failing on broken inputs
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
flow=flow
before=build/kinross_1_3
after=build/kinross_1_4
runs=${TRACE_DIR:-$after/endpoints/trace}
bad=$runs/bad
touched=$after/eco/eco_touched.txt
moved=$after/endpoints/moved_func_slow.txt

if [[ -z ${LAYOUT_TOOL:-} ]]; then
    echo "endpoint trace: set LAYOUT_TOOL to the layout tool command" >&2
    exit 2
fi
if [[ ! -f $runs/spef_slow.tsv ]]; then
    echo "endpoint trace: run make RELEASE=1.4 endpoint-trace first, $runs/spef_slow.tsv is missing" >&2
    exit 2
fi
mkdir -p "$bad"
failures=0

expect() {
    local name=$1 wanted=$2 log=$3
    shift 3
    "$@" > "$log" 2>&1
    local result=$?
    if (( result == wanted )); then
        echo "seen to fail  $name (exit $result): $(grep -E 'FAIL|ERROR' "$log" | head -1)"
    else
        echo "NOT AS EXPECTED  $name: exit $result, wanted $wanted, see $log"
        failures=$((failures + 1))
    fi
}

compare() {
    python3 "$flow/spef_compare.py" --before "$before/6_final_slow.spef" --touched "$touched" "$@"
}

trace() {
    local list=$1 changed=$2 work=$3
    python3 "$flow/endpoint_trace.py" --case func_slow --moved "$list" --changed "$changed" \
        --release 1_3 "$before/6_final" --release 1_4 "$after/6_final" --work "$work" \
        --sdc constraints/kinross.sdc --platform "$FLOW_HOME/platforms/ihp-sg13g2" \
        --macro-libs "$before/lib" --threads 4
}

# SPEF copies with one change each
# The first net (adc_reference_data[0]) has no coupling to a touched net.
copy=$bad/edited_slow.spef
sed '0,/^\*D_NET \*3 0.00155636$/s//*D_NET *3 0.00255636/' "$after/6_final_slow.spef" > "$copy"
expect "untouched net's total raised by 1 fF" 1 "$bad/edited_slow.log" compare --after "$copy"
grep -A1 '^Unexplained' "$bad/edited_slow.log" | tail -1

awk '!done && /^\*CAP$/ {print; print "1 *3"; done = 1; next} {print}' "$after/6_final_slow.spef" > "$copy"
expect "capacitance line without a value" 2 "$bad/garbled_slow.log" compare --after "$copy"

awk '!done && /^\*CAP$/ {print; print "1 *3:1 *999999:Z 0.001"; done = 1; next} {print}' \
    "$after/6_final_slow.spef" > "$copy"
expect "coupling to a node of no net" 2 "$bad/orphan_slow.log" compare --after "$copy"
rm -f "$copy"

expect "missing SPEF file" 2 "$bad/missing_spef.log" compare --after "$bad/no_such.spef"

(cat "$touched"; echo no_such_net) > "$bad/touched_extra.txt"
python3 "$flow/spef_compare.py" --before "$before/6_final_fast.spef" --after "$after/6_final_fast.spef" \
    --touched "$bad/touched_extra.txt" > "$bad/touched_extra.log" 2>&1
result=$?
if (( result == 2 )); then
    echo "seen to fail  touched net in neither file (exit 2): $(grep ERROR "$bad/touched_extra.log")"
else
    echo "NOT AS EXPECTED  touched net in neither file: exit $result"
    failures=$((failures + 1))
fi

# Endpoint lists with one bad entry each
# back.averager.sums[0][0] did not move, and no changed net is on its path.
quiet='back.averager.sums[0][0]$_DFF_P_/D'
(head -3 "$moved"; echo "$quiet setup 5.154591 5.154591") > "$bad/moved_unmoved.txt"
expect "endpoint whose path has no changed net" 1 "$bad/trace_unmoved.log" \
    trace "$bad/moved_unmoved.txt" "$runs/spef_slow.tsv" "$bad/trace_unmoved"
grep '^  unexplained' "$bad/trace_unmoved.log"

(head -3 "$moved"; echo "$quiet setup 5.154591 5.164591") > "$bad/moved_wrong_slack.txt"
expect "slack that the trace does not reproduce" 2 "$bad/trace_wrong_slack.log" \
    trace "$bad/moved_wrong_slack.txt" "$runs/spef_slow.tsv" "$bad/trace_wrong_slack"

(head -3 "$moved"; echo 'back.averager.no_such_register/D setup 5.154591 5.154591') > "$bad/moved_missing.txt"
expect "endpoint that does not exist" 2 "$bad/trace_missing.log" \
    trace "$bad/moved_missing.txt" "$runs/spef_slow.tsv" "$bad/trace_missing"

(head -3 "$moved"; echo "$quiet setup 5.15x") > "$bad/moved_garbled.txt"
expect "moved list line without a new slack" 2 "$bad/trace_garbled.log" \
    trace "$bad/moved_garbled.txt" "$runs/spef_slow.tsv" "$bad/trace_garbled"

(head -1 "$runs/spef_slow.tsv"; awk -F'\t' '$5 == "touched"' "$runs/spef_slow.tsv") > "$bad/spef_touched_only.tsv"
expect "changed-net table without the coupled nets" 1 "$bad/trace_no_coupled.log" \
    trace "$moved" "$bad/spef_touched_only.tsv" "$bad/trace_no_coupled"
grep '^func_slow' "$bad/trace_no_coupled.log"

echo "endpoint trace: $failures damaged inputs not caught as expected"
(( failures == 0 ))
