# Spare cells of the grade

.PHONY: check-spares-tile test-check-spares check-spares-tile-983 test-check-spares-983

# Place the grade's tile again when its spare scripts change
ifeq ($(TILE_CONFIG),flow/tile/config_983.mk)
$(TILE_STAMPS)/place: flow/spares/tile_place_hook.tcl flow/spares/tile_spares.tcl
endif

# Clusters held to the plan and the distance bound of the tile's config. CI
# checks the global placement with TILE_STAGE=3_3_place_gp.
check-spares-tile: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(TILE_FLOW) run RUN_SCRIPT=scripts/check_spares.tcl CHECK_ODB=$< SPARE_LEVEL=tile SPARE_AREA=core \
	  RUN_LOG_NAME_STEM=check_spares

# The check must fail on a tile with one cluster removed
test-check-spares: $(TILE_RESULTS)/$(TILE_STAGE).odb
	scripts/expect_failure.sh 'FAIL  tile cells within 20 um of a cluster centre' \
	  $(TILE_FLOW) run RUN_SCRIPT=scripts/check_spares.tcl CHECK_ODB=$< SPARE_LEVEL=tile SPARE_AREA=core \
	  CHECK_EDIT=tests/cases/spares_cluster_removed.tcl RUN_LOG_NAME_STEM=check_spares_bad

check-spares-tile-983 test-check-spares-983:
	$(MAKE) --no-print-directory $(@:-983=) $(TILE_983_VARS)

# Spare cells of the top

.PHONY: check-spares-fabric test-check-spares-fabric check-spares-fabric-983 test-check-spares-fabric-983

# Place the grade's top again when its spare scripts change
ifeq ($(FABRIC_CONFIG),$(FABRIC_ROOT)/flow/fabric/config_983.mk)
$(FABRIC_STAMPS)/place: $(FABRIC_ROOT)/flow/spares/fabric_place_hook.tcl $(FABRIC_ROOT)/flow/spares/fabric_spares.tcl
endif

# Clusters held to the plan and the distance bound of the top's config, on
# the final top unless SPARES_FABRIC_DB names another stage. The layout is
# not made here: a missing database fails the check.
SPARES_FABRIC_DB ?= $(FABRIC_RESULTS)/6_final.odb
SPARES_FABRIC = $(FABRIC_FLOW) run RUN_SCRIPT=$(FABRIC_ROOT)/scripts/check_spares.tcl \
  CHECK_ODB=$(abspath $(SPARES_FABRIC_DB)) SPARE_LEVEL=top SPARE_AREA=outside_blocks

check-spares-fabric:
	$(SPARES_FABRIC) RUN_LOG_NAME_STEM=check_spares

# The check must fail on a top with one cluster removed
test-check-spares-fabric:
	scripts/expect_failure.sh 'FAIL  top cells within 30 um of a cluster centre' \
	  $(SPARES_FABRIC) CHECK_EDIT=$(FABRIC_ROOT)/tests/cases/spares_cluster_removed.tcl \
	  RUN_LOG_NAME_STEM=check_spares_bad

check-spares-fabric-983 test-check-spares-fabric-983:
	$(MAKE) --no-print-directory $(subst -983,,$@) $(FABRIC_983_VARS)
