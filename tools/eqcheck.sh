#!/bin/bash
# ----------------------------------------------------------------------------
# eqcheck.sh
# Proves a netlist of the flow equal to the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath "$2")
inputs=$work/inputs
job=tools/eqcheck_job.yaml

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so everything it reads is copied one folder below the real one.
for file in reference.v reference.v.boxes reference.findings stages/ladder.txt; do
    test -s "$inputs/$file" || { echo "eqcheck: $inputs/$file is missing"; exit 1; }
done

# Scan outputs
# The reference leaves out the scan outputs, which the RTL drives low, so
# the copy of the netlist keeps them as internal wires.
perl -0777 -pe '
    s{^(module\s+'"$DESIGN"'\s*\()(.*?)\);}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ");"}mse;
    s{^\s*output\s+(\[[^\]]*\]\s+)?scan_out\s*;}{ wire $1scan_out;}m;
' "$netlist" > "$inputs/netlist.v"
if ! grep -q '^ wire \(\[[^]]*\] \)\?scan_out;' "$inputs/netlist.v" \
   || sed -n "/^module $DESIGN/,/);/p" "$inputs/netlist.v" | grep -qw scan_out; then
    echo "eqcheck: could not take scan_out off $netlist"
    exit 1
fi

# Libraries
rm -rf "$inputs/libraries"
mkdir -p "$inputs/libraries"
libraries=""
for library in $EQCHECK_LIBS; do
    cp "$(realpath "$library")" "$inputs/libraries/"
    libraries="$libraries${libraries:+, }'inputs/libraries/$(basename "$library")'"
done

# Job
clocks=$(printf "'%s', " $EQCHECK_CLOCKS)
sed -e "s|@TOP@|$DESIGN|g" \
    -e "s|@LIBRARIES@|$libraries|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL@|$EQCHECK_WALL_S|" \
    "$job" > "$work/job.yaml"
if grep -q @ "$work/job.yaml"; then
    echo "eqcheck: $work/job.yaml has unfilled fields"
    exit 1
fi

# Proof
cd "$work"
rm -f report.json eqcheck.log
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
tail -n 20 eqcheck.out

# Only exit 0 is a proof. A budget that runs out or an undecided point ends
# as 2 and fails too.
case $status in
    0) verdict="equivalent" ;;
    1) verdict="NOT equivalent" ;;
    2) verdict="no answer" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job, library or reference refused" ;;
    *) verdict="could not run" ;;
esac
echo "eqcheck: $verdict (exit $status) in $seconds s, $netlist"
exit $status
