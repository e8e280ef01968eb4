# Sign-off of both levels and both grades, from the sources to the verdicts

.PHONY: signoff signoff-tile signoff-fabric signoff-own signoff-eco1 signoff-own-eco1 test-eco1 \
  signoff-tile-983 signoff-fabric-983 signoff-own-983 signoff-983-eco2 signoff-own-983-eco2 test-983 release

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOG := build/signoff_all

# Lay out the tile and sign it off, then the top on the tile's views, then
# run the project's own checks on the same layouts. ECO 1 then patches the
# released top, and the ECO's top gets its own sign-off and own checks, with
# the failure tests of the ECO's patch and repair. The 983.04 MHz grade is
# then laid out from synthesis, tile and top, with spare cells, and signed
# off the same way, and ECO 2 wires its change from the top's spare cells
# on metal alone. Every step runs, and the target fails at the end if any of them failed.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	for step in signoff-tile signoff-fabric signoff-own signoff-eco1 signoff-own-eco1 test-eco1 \
	    signoff-tile-983 signoff-fabric-983 signoff-own-983 signoff-983-eco2 signoff-own-983-eco2 test-983; do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG)/$$step.log 2>&1; then \
	    echo "signoff: pass  $$step"; \
	  else \
	    echo "signoff: FAIL  $$step, see $(SIGNOFF_LOG)/$$step.log"; status=1; \
	  fi; \
	  grep -h '^SIGNOFF \|^own: ' $(SIGNOFF_LOG)/$$step.log || true; \
	done; \
	exit $$status

signoff-tile:
	$(MAKE) --no-print-directory routed-tile check-barred-tile
	signoff run signoff/tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-fabric:
	$(MAKE) --no-print-directory fabric fabric-views check-barred-fabric
	signoff run signoff/fabric.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# Own checks of the final layouts, each run whatever the others give
OWN_CHECKS := scan-shift-tile scan-shift-fabric four-state flat-timing check-targets ir-maps ir-budget hot-spots

signoff-own:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check TILE_STAGE=6_final \
	      SCAN_FABRIC_DB=$(FABRIC_RESULTS)/6_final.odb > $(SIGNOFF_LOG)/$$check.log 2>&1; then \
	    echo "own: pass  $$check"; \
	  else \
	    echo "own: FAIL  $$check, see $(SIGNOFF_LOG)/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ECO 1 on the released top, with the checks of the released top's own
# repeated on the ECO's layout and sources
ECO1_OWN_CHECKS := scan-shift-fabric four-state flat-timing check-targets ir-maps ir-budget hot-spots
ECO1_OWN_VARS := CHECKS=build/checks_eco1 CHECKS_FINAL=build/checks_final_eco1 TILE_STAGE=6_final \
  SCAN_FABRIC_DB=$(ECO1_RESULTS)/6_final.odb SCAN_FABRIC_REPORT=$(ECO1_REPORTS)/scan_chains.txt \
  FOUR_STATE_RTL='$(ECO1_SRC)/rtl/efpga_pkg.sv $(filter-out %/efpga_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))' \
  FOUR_STATE_NETLISTS='$(ECO1)/synth/efpga_fabric.v $(TILE)/synth/efpga_tile.v' \
  FLAT_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO1_RESULTS)/6_final.spef \
  TARGETS_FABRIC_DB=$(ECO1_RESULTS)/6_final.odb HOT_FABRIC_DEF=$(ECO1_RESULTS)/6_final.def \
  IR_FABRIC_OUT=build/signoff/fabric-eco1

signoff-eco1:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory eco1 eco1-views check-barred-eco1
	signoff run signoff/fabric_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-own-eco1:
	@status=0; \
	for check in $(ECO1_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO1_OWN_VARS) > $(SIGNOFF_LOG)/$$check-eco1.log 2>&1; then \
	    echo "own: pass  $$check on the ECO's top"; \
	  else \
	    echo "own: FAIL  $$check on the ECO's top, see $(SIGNOFF_LOG)/$$check-eco1.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The patch and the repair of ECO 1 must each fail on a bad input
test-eco1:
	$(MAKE) --no-print-directory test-eco1-patch
	$(MAKE) --no-print-directory test-eco1-repair

# The 983.04 MHz grade. The top is laid out in a make of its own, which
# finds the views that the grade's tile wrote.
OWN_983_CHECKS := scan-shift-tile scan-shift-fabric four-state flat-timing check-targets ir-maps ir-budget hot-spots \
  check-floorplan-tile check-spares-tile check-spares-fabric

signoff-tile-983:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory routed-tile-983 check-barred-tile-983
	signoff run signoff/tile_983.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-fabric-983:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory fabric-983 fabric-983-views check-barred-fabric-983
	signoff run signoff/fabric_983.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-own-983:
	@status=0; \
	for check in $(OWN_983_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(FABRIC_983_OWN_VARS) > $(SIGNOFF_LOG)/$$check-983.log 2>&1; then \
	    echo "own: pass  $$check at 983.04 MHz"; \
	  else \
	    echo "own: FAIL  $$check at 983.04 MHz, see $(SIGNOFF_LOG)/$$check-983.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ECO 2 on the grade's routed top, with the checks of the grade's top
# repeated on the ECO's layout and sources
OWN_983_ECO2_CHECKS := scan-shift-fabric four-state flat-timing check-targets ir-maps ir-budget hot-spots \
  check-spares-fabric
ECO2_OWN_VARS = $(FABRIC_983_OWN_VARS) CHECKS=build/checks_eco2 CHECKS_FINAL=build/checks_final_eco2 \
  SCAN_FABRIC_DB=$(ECO2_METAL_RESULTS)/6_final.odb SCAN_FABRIC_REPORT=$(FABRIC_983_REPORTS)/scan_chains.txt \
  FOUR_STATE_RTL='$(ECO2_RTL)' FOUR_STATE_NETLISTS='$(ECO2)/synth/efpga_fabric.v $(FABRIC_983_TILE)/synth/efpga_tile.v' \
  FLAT_TOP_NETLIST=$(ECO2_METAL_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO2_METAL_RESULTS)/6_final.spef \
  TARGETS_FABRIC_DB=$(ECO2_METAL_RESULTS)/6_final.odb HOT_FABRIC_DEF=$(ECO2_METAL_RESULTS)/6_final.def \
  IR_FABRIC_OUT=build/signoff/fabric-983-eco2 SPARES_FABRIC_DB=$(ECO2_METAL_RESULTS)/6_final.odb

signoff-983-eco2:
	$(MAKE) --no-print-directory eco2-sources
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2 eco2-views check-barred-eco2
	signoff run signoff/fabric_983_eco2.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-own-983-eco2:
	@status=0; \
	for check in $(OWN_983_ECO2_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO2_OWN_VARS) > $(SIGNOFF_LOG)/$$check-983-eco2.log 2>&1; then \
	    echo "own: pass  $$check on ECO 2's top"; \
	  else \
	    echo "own: FAIL  $$check on ECO 2's top, see $(SIGNOFF_LOG)/$$check-983-eco2.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The grade's checks that must each fail on a bad input: the spare-cell
# check at both levels, ECO 2's guard and its own checks, and the test-mode
# run against an inverted slot-2 clock gate
TEST_983 := test-check-spares-983 test-check-spares-fabric-983 test-eco2-guard test-eco2-checks test-slot-clock

test-983:
	@status=0; \
	for test in $(TEST_983); do \
	  if $(MAKE) --no-print-directory $$test TILE_STAGE=6_final > $(SIGNOFF_LOG)/$$test.log 2>&1; then \
	    echo "own: pass  $$test"; \
	  else \
	    echo "own: FAIL  $$test, see $(SIGNOFF_LOG)/$$test.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The release bars of every level and grade, on the layouts that make
# signoff built
release:
	signoff run signoff/tile.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/fabric.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/fabric_eco1.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/tile_983.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/fabric_983.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/fabric_983_eco2.toml --release -j $(SIGNOFF_JOBS)
