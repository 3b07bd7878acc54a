# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the receiver macro
# ----------------------------------------------------------------------------

include flow/Makefile.flow
include flow/Makefile.checks
include flow/Makefile.views
include flow/Makefile.abutment
include flow/Makefile.sizes
include flow/Makefile.eco
include flow/Makefile.releases

PYTHON         ?= python3
SIGNOFF_DIR     = build/signoff

ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG  = signoff/kinross_1_1.toml
SIGNOFF_NAME    = kinross-1.1
else
SIGNOFF_CONFIG  = signoff/kinross.toml
SIGNOFF_NAME    = kinross
endif

.PHONY: check-route equivalence-routed scan
.PHONY: test test-targets model-test unit-test column four-state bench-signoff bench-signoff-1.1 early signoff signoff-release drc-extra clean

# ============================================================================
# Tests
# ============================================================================

TEST_TARGETS = model-test unit-test column four-state bench-signoff bench-signoff-1.1 place check-floorplan early \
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

column:
	bash tests/column/run.sh

four-state:
	bash tests/four_state/run.sh
	bash tests/four_state/run.sh --expect-fail

# ============================================================================
# Routed layout
# ============================================================================

ifeq ($(RELEASE),1.1)
ROUTE_DRC_REPORTS = $(REPORT_DIR)/6_eco_drc.rpt
else
ROUTE_DRC_REPORTS = $(REPORT_DIR)/5_2_drt_drc.rpt $(REPORT_DIR)/5_3_eco_drc.rpt
endif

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

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_DIR)/bench

# The patched copy's bench checks, beside release 1.0's
bench-signoff-1.1: $(ECO_DESIGN)
	$(MAKE) RELEASE=1.1 bench-signoff SIGNOFF_DIR=$(SIGNOFF_DIR)/release_1_1

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

# Release 1.0 is rebuilt and signed off first, then release 1.1 by ECO on
# its final database. The own checks all run, and the target fails at the
# end if the sign-off command or any check failed in either release.
OWN_CHECKS = check-floorplan check_clocks scan views check-views check-views-fails abutment abutment-flat
ifeq ($(RELEASE),1.1)
OWN_CHECKS += compare-views prove-kept prove-kept-fails
endif

signoff:
	@failed=""; \
	$(MAKE) RELEASE=1.0 signoff-release || failed=" 1.0"; \
	$(MAKE) RELEASE=1.1 signoff-release || failed="$$failed 1.1"; \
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

# The kit's extra DRC rule sets, run once on release 1.1's GDS from a copy of
# its configuration with them switched on
drc-extra: $(SIGNOFF_DIR)
	sed 's/^extra_rules = false/extra_rules = true/' signoff/kinross_1_1.toml > $(SIGNOFF_DIR)/kinross_1_1_extra.toml
	grep -qx 'extra_rules = true' $(SIGNOFF_DIR)/kinross_1_1_extra.toml
	signoff run $(SIGNOFF_DIR)/kinross_1_1_extra.toml --only drc -j $(THREADS) --out $(SIGNOFF_DIR)/drc_extra

$(SIGNOFF_DIR):
	mkdir -p $@

clean:
	rm -rf build/kinross build/kinross_1_1 build/eco build/signoff build/unit build/column build/four_state build/bench
