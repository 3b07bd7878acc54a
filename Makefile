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
include flow/Makefile.eco

PYTHON         ?= python3
SIGNOFF_DIR     = build/signoff

SIGNOFF_CONFIG  = signoff/kinross_$(subst .,_,$(RELEASE)).toml
SIGNOFF_NAME    = kinross-$(RELEASE)

# Folders of release 1.4's extra runs carry its number, release 1.3's none.
RELEASE_SUFFIX  = $(if $(filter 1.4,$(RELEASE)),_1_4)

.PHONY: check-route equivalence-routed scan eco-test signoff-release
.PHONY: test test-targets model-test unit-test column four-state slices bench-signoff early signoff drc-extra power-variants clean

# ============================================================================
# Tests
# ============================================================================

TEST_TARGETS = model-test unit-test column four-state slices bench-signoff place check-floorplan early \
               final check-route equivalence-routed scan eco-test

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

# ============================================================================
# Routed layout
# ============================================================================

ifeq ($(RELEASE),1.4)
ROUTE_DRC_REPORTS = $(ECO_DIR)/eco_drc.rpt
else
ROUTE_DRC_REPORTS = $(REPORT_DIR)/5_2_drt_drc.rpt $(REPORT_DIR)/5_3_eco_drc.rpt
endif

check-route: $(BUILD_DIR)/6_final.odb
	$(PYTHON) flow/check_route.py --slack $(REPORT_DIR)/6_final_slack.txt --drc $(ROUTE_DRC_REPORTS)

equivalence-routed: $(BUILD_DIR)/6_final.odb
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD_DIR)/6_final.v

# Release 1.4 keeps release 1.3's chains, whose stitching the placement
# stage of release 1.3 reports, since the ECO moves no scan pin.
ifeq ($(RELEASE),1.4)
SCAN_ENV = REPORT=$(CURDIR)/$(START_DIR)/reports/scan_chains.txt BUILD=$(CURDIR)/build/scan_1_4
endif

scan: $(BUILD_DIR)/6_final.odb
	$(SCAN_ENV) bash tests/scan/run.sh $(BUILD_DIR)/6_final.v
	$(SCAN_ENV) bash tests/scan/run.sh --expect-fail $(BUILD_DIR)/6_final.v

# Release 1.4's ECO stage on release 1.3's final layout, with its router
# check and the proof of its routed netlist. The GDS and the picture are
# left to the sign-off run.
eco-test:
	$(RELEASE_ENV) $(MAKE) RELEASE=1.4 check-route equivalence-routed

# ============================================================================
# Sign-off
# ============================================================================

BENCH_DIR = $(SIGNOFF_DIR)/bench$(RELEASE_SUFFIX)

bench-signoff: $(if $(filter 1.4,$(RELEASE)),$(ECO_DESIGN))
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BENCH_DIR)

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

# Release 1.3 is built from the committed sources and signed off, then
# release 1.4 by its ECO on release 1.3's final layout. Each release runs
# every own check after the sign-off command, and the target fails at the
# end if the command or any check failed in either release. Release 1.4's
# floorplan check reads its final layout, since it has no placement stage.
OWN_CHECKS = check-floorplan check_clocks report-resets scan views check-views check-views-fails \
             compare-views abutment abutment-flat
ifeq ($(RELEASE),1.4)
OWN_CHECKS += equivalence-routed mask-list mask-list-fails
signoff-release: export CHECK_LAYOUT = $(BUILD_DIR)/6_final.odb
endif

# A make exports the views' and the floorplan check's paths of its own
# release, which a make of the other release would otherwise take from the
# environment, so each release starts without them.
RELEASE_ENV = env -u VIEWS_LAYOUT -u VIEWS_DIR -u VIEWS_WORK -u VIEWS_SDC -u CHECK_LAYOUT

signoff:
	@failed=""; \
	$(RELEASE_ENV) $(MAKE) RELEASE=1.3 signoff-release || failed=" 1.3"; \
	$(RELEASE_ENV) $(MAKE) RELEASE=1.4 signoff-release || failed="$$failed 1.4"; \
	if [ -n "$$failed" ]; then echo "signoff: failed in release$$failed"; exit 1; fi; \
	echo "signoff: both releases passed the sign-off command and every own check"

signoff-release: final
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed=" sign-off"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-release $(RELEASE): failed:$$failed"; exit 1; fi; \
	echo "signoff-release $(RELEASE): the sign-off command and every own check passed"

# The kit's extra DRC rule sets, run once on the release's GDS from a copy
# of its configuration with them switched on and the time-outs raised
DRC_EXTRA_PATIENCE ?= 8

drc-extra: $(SIGNOFF_DIR)
	{ echo "patience = $(DRC_EXTRA_PATIENCE)"; sed 's/^extra_rules = false/extra_rules = true/' $(SIGNOFF_CONFIG); } \
	    > $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))_extra.toml
	grep -qx 'extra_rules = true' $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))_extra.toml
	signoff run $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))_extra.toml --only drc -j $(THREADS) --out $(SIGNOFF_DIR)/drc_extra$(RELEASE_SUFFIX)

# Power at the slow corner and on the ratio4096 run, beside the typical
# corner on the workload that the sign-off run gives, each from a copy of
# the configuration with its own [power] table and in a folder of its own
CONFIG_BASE = $(basename $(notdir $(SIGNOFF_CONFIG)))

power-variants: $(SIGNOFF_DIR)
	{ cat $(SIGNOFF_CONFIG); printf '\n[power]\ncorner = "slow_1p08V_125C"\n'; } \
	    > $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_slow.toml
	signoff run $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_slow.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_DIR)/power_slow$(RELEASE_SUFFIX)
	{ cat $(SIGNOFF_CONFIG); printf '\n[power]\nworkload = "test=ratio4096"\n'; } \
	    > $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_ratio4096.toml
	signoff run $(SIGNOFF_DIR)/$(CONFIG_BASE)_power_ratio4096.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_DIR)/power_ratio4096$(RELEASE_SUFFIX)

$(SIGNOFF_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR) build/signoff build/unit build/column build/four_state build/slices build/bench build/rebuild_1_0 build/rebuild_1_1 build/rebuild_1_2
