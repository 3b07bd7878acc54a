# ----------------------------------------------------------------------------
# sim.sh
# Four-state simulator invocation for shell scripts
# ----------------------------------------------------------------------------
export SIMULATOR=poppy SIMULATOR_RUN="poppy sim --threads 1 --build-threads 4"

# Measurement run: sim_measure LOG FILE_LIST TOP PARAMETER=VALUE [PLUSARG...]
# Registers start at zero, since a measurement does not study the two edges
# before the synchronized reset reaches them. Fails when the simulator exits
# with an error or reports an assertion failure in LOG.
sim_measure() {
    local log=$1 files=$2 top=$3 parameter=$4
    shift 4
    $SIMULATOR_RUN --x-initial 0 -f "$files" -DFUNCTIONAL --top "$top" -G "$parameter" --seed 1 "$@" \
        > "$log" 2>&1 || return 1
    ! grep -q "^ERROR" "$log"
}
