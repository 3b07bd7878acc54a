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

PYTHON         ?= python3
SIGNOFF_CONFIG  = signoff/kinross.toml
SIGNOFF_DIR     = build/signoff

.PHONY: check-route equivalence-routed scan
.PHONY: test test-targets model-test unit-test column four-state bench-signoff early signoff clean

# ============================================================================
# Tests
# ============================================================================

TEST_TARGETS = model-test unit-test column four-state bench-signoff place check-floorplan early \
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

check-route: $(BUILD_DIR)/6_final.odb
	$(PYTHON) flow/check_route.py --slack $(REPORT_DIR)/6_final_slack.txt \
	    --drc $(REPORT_DIR)/5_2_drt_drc.rpt $(REPORT_DIR)/5_3_eco_drc.rpt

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

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

# The own checks all run, and the target fails at the end if the sign-off
# command or any check failed.
OWN_CHECKS = check-floorplan check_clocks scan views check-views check-views-fails abutment abutment-flat

signoff: final
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed=" sign-off"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every own check passed"

clean:
	rm -rf build/kinross build/signoff build/unit build/column build/four_state build/bench
