# ----------------------------------------------------------------------------
# sim.sh
# Four-state simulator invocation for shell scripts
# ----------------------------------------------------------------------------
export SIMULATOR=poppy SIMULATOR_RUN="poppy sim --threads 1 --build-threads 4"
