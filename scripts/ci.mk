# Checks of a placed stage, for continuous integration

.PHONY: check-placed-tile test-check-placed-tile

CHECK_STAGE ?= 3_3_place_gp

# Fail on unconstrained endpoints, unmatched constraints, illegal macros or floating supplies
check-placed-tile: $(TILE_RESULTS)/$(CHECK_STAGE).odb
	$(TILE_FLOW) run RUN_SCRIPT=scripts/check_placed.tcl CHECK_STAGE=$(CHECK_STAGE) \
	  CHECK_SDC=$(TILE_SDC) RUN_LOG_NAME_STEM=check_placed

# The same check must fail on constraints that name a register the design lacks
test-check-placed-tile: $(TILE_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p build/ci
	cat constraints/tile_func.sdc tests/cases/unmatched_constraint.sdc > build/ci/unmatched.sdc
	scripts/expect_failure.sh "constraint lines match nothing" $(TILE_FLOW) run RUN_SCRIPT=scripts/check_placed.tcl \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=build/ci/unmatched.sdc RUN_LOG_NAME_STEM=check_placed_bad
