# ----------------------------------------------------------------------------
# sim.mk
# Four-state simulator invocation
# ----------------------------------------------------------------------------

SIMULATOR     = poppy
SIMULATOR_RUN = $(SIMULATOR) sim --threads 1 --build-threads 4
