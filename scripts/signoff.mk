# Sign-off of both levels, from the sources to the verdicts

.PHONY: signoff signoff-tile signoff-fabric signoff-own release

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOG := build/signoff_all

# Lay out the tile and sign it off, then the top on the tile's views, then
# run the project's own checks on the same layouts. Every step runs, and
# the target fails at the end if any of them failed.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	for step in signoff-tile signoff-fabric signoff-own; do \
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

# The release bars of both levels, on the layouts that make signoff built
release:
	signoff run signoff/tile.toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/fabric.toml --release -j $(SIGNOFF_JOBS)
