# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the receiver macro
# ----------------------------------------------------------------------------

include flow/Makefile.flow
include flow/Makefile.checks
include flow/Makefile.views
include flow/Makefile.abutment
include flow/Makefile.sizes
include flow/Makefile.releases

PYTHON         ?= python3
SIGNOFF_DIR     = build/signoff

SIGNOFF_CONFIG  = signoff/kinross_$(subst .,_,$(RELEASE)).toml
SIGNOFF_NAME    = kinross-$(RELEASE)

.PHONY: check-route equivalence-routed scan
.PHONY: test test-targets model-test unit-test column four-state slices bench-lanes-8 bench-signoff early signoff drc-extra power-variants lane-timing clean

# ============================================================================
# Tests
# ============================================================================

TEST_TARGETS = model-test unit-test column four-state slices bench-lanes-8 bench-signoff place check-floorplan early \
               final check-route equivalence-routed scan

test: $(TEST_TARGETS)

test-targets:
	@echo $(TEST_TARGETS)

model-test:
	$(PYTHON) tests/model/test_model.py

unit-test:
	sh tests/unit/front_end_run.sh
	sh tests/unit/control_run.sh 7
	bash tests/unit/back_end_run.sh
	sh tests/unit/filter_engine_run.sh
	sh tests/unit/path_run.sh
	sh tests/unit/cic_slices_run.sh

column:
	bash tests/column/run.sh

four-state:
	bash tests/four_state/run.sh
	bash tests/four_state/run.sh --expect-fail

slices:
	bash tests/slices/run.sh
	bash tests/slices/run.sh --expect-fail

bench-lanes-8:
	bash tests/lanes_8/run.sh
	bash tests/lanes_8/run.sh --expect-fail

# ============================================================================
# Routed layout
# ============================================================================

ROUTE_DRC_REPORTS = $(REPORT_DIR)/5_2_drt_drc.rpt $(REPORT_DIR)/5_3_eco_drc.rpt

check-route: $(BUILD_DIR)/6_final.odb
	$(PYTHON) flow/check_route.py --slack $(REPORT_DIR)/6_final_slack.txt --drc $(ROUTE_DRC_REPORTS)

equivalence-routed: $(BUILD_DIR)/6_final.odb
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD_DIR)/6_final.v

scan: $(BUILD_DIR)/6_final.odb
	bash tests/scan/run.sh $(BUILD_DIR)/6_final.v
	bash tests/scan/run.sh --expect-fail $(BUILD_DIR)/6_final.v

# ============================================================================
# Sign-off
# ============================================================================

BENCH_DIR = $(SIGNOFF_DIR)/bench

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BENCH_DIR)

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

# The release is built from the committed sources and signed off, then
# every own check runs on its final layout, and the target fails at the end
# if the command or any check failed.
OWN_CHECKS = check-floorplan check_clocks report-resets scan views check-views check-views-fails \
             compare-views abutment abutment-flat equivalence-routed

signoff: final
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed=" sign-off"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff $(RELEASE): failed:$$failed"; exit 1; fi; \
	echo "signoff $(RELEASE): the sign-off command and every own check passed"

# The kit's extra DRC rule sets, run once on the release's GDS from a copy
# of its configuration with them switched on and the time-outs raised
DRC_EXTRA_PATIENCE ?= 8

drc-extra: $(SIGNOFF_DIR)
	{ echo "patience = $(DRC_EXTRA_PATIENCE)"; sed 's/^extra_rules = false/extra_rules = true/' $(SIGNOFF_CONFIG); } \
	    > $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))_extra.toml
	grep -qx 'extra_rules = true' $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))_extra.toml
	signoff run $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))_extra.toml --only drc -j $(THREADS) --out $(SIGNOFF_DIR)/drc_extra

# Power at the slow corner and on the ratio4096 run, beside the typical
# corner on the workload that the sign-off run gives, each from a copy of
# the configuration with its own [power] table and in a folder of its own
CONFIG_BASE = $(basename $(notdir $(SIGNOFF_CONFIG)))

power-variants: $(SIGNOFF_DIR)
	{ cat $(SIGNOFF_CONFIG); printf '\n[power]\ncorner = "slow_1p08V_125C"\n'; } \
	    > $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_slow.toml
	signoff run $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_slow.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_DIR)/power_slow
	{ cat $(SIGNOFF_CONFIG); printf '\n[power]\nworkload = "test=ratio4096"\n'; } \
	    > $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_ratio4096.toml
	signoff run $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_ratio4096.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_DIR)/power_ratio4096

# Pass start, drop and swap cycles at every LANES value, measured in the
# simulator against the rules of the specification's section 4 and the
# interface specification's section 4 (not a test target)
lane-timing:
	bash tests/lane_timing/run_all.sh $(LANE_TIMING_JOBS)

LANE_TIMING_JOBS ?= 6

$(SIGNOFF_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR) build/signoff build/unit build/column build/four_state build/slices build/lanes_8 build/bench build/lane_timing build/rebuild_1_0 build/rebuild_1_1 build/rebuild_1_2 build/rebuild_1_3 build/rebuild_1_4 build/rebuild_1_5
