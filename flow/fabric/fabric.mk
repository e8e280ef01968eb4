# Fabric top-level targets

FABRIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FABRIC_ROOT)/tools/fabric_tools.mk
include $(FABRIC_ROOT)/flow/stamp.mk

FLOW_HOME ?= /opt/orfs/flow
FABRIC_BUILD ?= $(FABRIC_ROOT)/build/fabric
FABRIC_CONFIG ?= $(FABRIC_ROOT)/flow/fabric/config.mk
FABRIC_RESULTS := $(FABRIC_BUILD)/orfs/results/asap7/fabric/base
FABRIC_REPORTS := $(FABRIC_BUILD)/orfs/reports/asap7/fabric/base
FABRIC_STAMPS := $(FABRIC_BUILD)/stamps
FABRIC_SCRIPTS := $(FABRIC_ROOT)/flow/fabric
FABRIC_SCAN := $(FABRIC_ROOT)/flow/scan

# Tile views: the routed tile's own once it has written all four, until
# then made here from its latest placed or floorplanned database
FABRIC_TILE_RESULTS ?= $(FABRIC_ROOT)/build/tile/results/asap7/efpga_tile/base
FABRIC_TILE_FINAL ?= $(FABRIC_ROOT)/build/tile/views
FABRIC_TILE_FINAL_VIEWS := $(addprefix $(FABRIC_TILE_FINAL)/efpga_tile,.lef _slow.lib _typical.lib _fast.lib)
ifeq ($(wildcard $(FABRIC_TILE_FINAL_VIEWS)),$(FABRIC_TILE_FINAL_VIEWS))
FABRIC_TILE_VIEWS ?= $(FABRIC_TILE_FINAL)
else
FABRIC_TILE_VIEWS ?= $(FABRIC_BUILD)/tile
endif
FABRIC_TILE_DB ?= $(firstword $(wildcard $(addprefix $(FABRIC_TILE_RESULTS)/,3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
FABRIC_TILE_SDC ?= $(FABRIC_ROOT)/constraints/tile_func.sdc
FABRIC_TILE_GDS ?= $(FABRIC_TILE_RESULTS)/6_final.gds
FABRIC_SDC ?= $(FABRIC_ROOT)/constraints/fabric_func.sdc
FABRIC_SHIFT_SDC ?= $(FABRIC_ROOT)/constraints/fabric_shift.sdc

# Cells that layout may not use: the platform's list less the scan flops,
# with the flops and latches that have no scan twin
FABRIC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*

FABRIC_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FABRIC_CONFIG) $(FABRIC_FLOW_VARS) DONT_USE_CELLS='$(FABRIC_DONT_USE)' \
  FABRIC_BUILD=$(FABRIC_BUILD) FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FABRIC_TILE_GDS=$(FABRIC_TILE_GDS) \
  SDC_FILE=$(FABRIC_SDC)

# Settings that every layout stage counts with its inputs
FABRIC_SETTINGS = $(FABRIC_PNR_VERSION) $(FABRIC_FLOW_VARS) $(FABRIC_DONT_USE) $(FLOW_HOME)

.PHONY: fabric-tile-views fabric-synth fabric-floorplan fabric-place fabric-bumps fabric-image fabric \
  fabric-cts fabric-route fabric-eco fabric-final fabric-routed-image

FABRIC_VIEW_FILES := $(addprefix $(FABRIC_TILE_VIEWS)/efpga_tile,.lef _slow.lib _typical.lib _fast.lib)

# Tile views that the layout reads
FABRIC_TILE_USED := $(addprefix $(FABRIC_TILE_VIEWS)/efpga_tile,.lef _slow.lib _fast.lib)

ifneq ($(FABRIC_TILE_VIEWS),$(FABRIC_TILE_FINAL))
# Write one corner per session
tile_stand_in_views = FABRIC_TILE_DB=$(FABRIC_TILE_DB) FABRIC_TILE_SDC=$(FABRIC_TILE_SDC) FABRIC_CORNER=$(1) \
  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
  $(FABRIC_PNR) $(FABRIC_SCRIPTS)/tile_views.tcl > $(FABRIC_TILE_VIEWS)/$(1).log 2>&1 \
  || { tail -5 $(FABRIC_TILE_VIEWS)/$(1).log; exit 1; }

$(addprefix $(FABRIC_STAMPS)/tile-views-,slow typical fast): $(FABRIC_STAMPS)/tile-views-%: $(FABRIC_TILE_DB) \
  $(FABRIC_TILE_SDC) $(FABRIC_SCRIPTS)/tile_views.tcl FORCE
	$(call stamp,$(FABRIC_PNR_VERSION) $(FABRIC_PNR))

$(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $(FABRIC_TILE_VIEWS)/efpga_tile.lef &: $(FABRIC_STAMPS)/tile-views-slow
	mkdir -p $(FABRIC_TILE_VIEWS)
	$(call tile_stand_in_views,slow)

$(addprefix $(FABRIC_TILE_VIEWS)/efpga_tile_,typical.lib fast.lib): $(FABRIC_TILE_VIEWS)/efpga_tile_%.lib: \
  $(FABRIC_STAMPS)/tile-views-%
	mkdir -p $(FABRIC_TILE_VIEWS)
	$(call tile_stand_in_views,$*)
endif

fabric-tile-views: $(FABRIC_VIEW_FILES)

# Synthesize with the tile as a black box; the package comes first
FABRIC_RTL ?= $(FABRIC_ROOT)/rtl/efpga_pkg.sv $(filter-out %/efpga_pkg.sv,$(sort $(wildcard $(FABRIC_ROOT)/rtl/*.sv)))

$(FABRIC_STAMPS)/synth: $(FABRIC_RTL) $(FABRIC_SDC) $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib \
  $(FABRIC_ROOT)/tools/fabric_synth.tcl FORCE
	$(call stamp,$(FABRIC_SYNTH_VERSION) $(FABRIC_SYNTH) $(FLOW_HOME))

$(FABRIC_BUILD)/synth/efpga_fabric.v: $(FABRIC_STAMPS)/synth
	mkdir -p $(FABRIC_BUILD)/synth
	printf '%s\n' $(FABRIC_RTL) > $(FABRIC_BUILD)/synth/rtl.f
	FLOW_HOME=$(FLOW_HOME) $(FABRIC_SYNTH) $(FABRIC_BUILD)/synth/rtl.f $(FABRIC_SDC) \
	  $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $@.tmp $(FABRIC_BUILD)/synth > $(FABRIC_BUILD)/synth/synth.log 2>&1 \
	  || { tail -5 $(FABRIC_BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	cat $(FABRIC_BUILD)/synth/results.txt

fabric-synth: $(FABRIC_BUILD)/synth/efpga_fabric.v

# Floorplan: outline, scan swap, pins, tiles, regions, grid and bump map.
# The netlist goes to the flow as its synthesis result.
fabric-floorplan: $(FABRIC_RESULTS)/2_floorplan.odb $(FABRIC_VIEW_FILES)

$(FABRIC_STAMPS)/floorplan: $(FABRIC_BUILD)/synth/efpga_fabric.v $(FABRIC_SDC) $(FABRIC_CONFIG) $(FABRIC_TILE_USED) \
  $(addprefix $(FABRIC_SCRIPTS)/,geometry.tcl outline.tcl pins.tcl tiles.tcl regions.tcl pdn.tcl bumps.tcl) \
  $(FABRIC_SCAN)/fabric_swap.tcl FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_RESULTS)/2_floorplan.odb $(FABRIC_RESULTS)/2_floorplan.sdc &: $(FABRIC_STAMPS)/floorplan
	mkdir -p $(FABRIC_RESULTS)
	cp $(FABRIC_BUILD)/synth/efpga_fabric.v $(FABRIC_RESULTS)/1_2_yosys.v
	cp $(FABRIC_SDC) $(FABRIC_RESULTS)/1_2_yosys.sdc
	$(FABRIC_FLOW) do-1_synth do-floorplan

# Placement, with the scan chains stitched after the first global placement
fabric-place: $(FABRIC_RESULTS)/3_place.odb $(FABRIC_VIEW_FILES)
	cat $(FABRIC_REPORTS)/fabric_placed_timing.rpt

$(FABRIC_STAMPS)/place: $(FABRIC_RESULTS)/2_floorplan.odb $(FABRIC_RESULTS)/2_floorplan.sdc $(FABRIC_CONFIG) \
  $(FABRIC_TILE_USED) $(addprefix $(FABRIC_SCRIPTS)/,global_placed.tcl resized.tcl placed.tcl) \
  $(addprefix $(FABRIC_SCAN)/,fabric_stitch.tcl fabric_enable_tree.tcl) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_RESULTS)/3_place.odb $(FABRIC_RESULTS)/3_place.sdc $(FABRIC_RESULTS)/3_5_place_dp.def \
  $(FABRIC_REPORTS)/fabric_placed_timing.rpt &: $(FABRIC_STAMPS)/place
	$(FABRIC_FLOW) do-place

# Write the bump map from the power grid
FABRIC_BUMPS ?= $(FABRIC_BUILD)/bumps.toml

fabric-bumps: fabric-floorplan $(FABRIC_BUMPS)
	grep '^Bumps:' $(FABRIC_BUILD)/bumps.log

$(FABRIC_STAMPS)/bumps: $(FABRIC_RESULTS)/2_floorplan.odb \
  $(addprefix $(FABRIC_SCRIPTS)/,bumps_run.tcl bumps.tcl geometry.tcl) FORCE
	$(call stamp,$(FABRIC_PNR_VERSION) $(FABRIC_PNR))

$(FABRIC_BUMPS) $(FABRIC_BUILD)/bumps.log &: $(FABRIC_STAMPS)/bumps
	FABRIC_DIR=$(FABRIC_SCRIPTS) FABRIC_BUMPS=$(FABRIC_BUMPS) PLACE_SITE=asap7sc7p5t \
	  FABRIC_DB=$(FABRIC_RESULTS)/2_floorplan.odb \
	  $(FABRIC_PNR) $(FABRIC_SCRIPTS)/bumps_run.tcl \
	  > $(FABRIC_BUILD)/bumps.log 2>&1 || { tail -5 $(FABRIC_BUILD)/bumps.log; exit 1; }

# Pictures of the placed and the routed top
FABRIC_IMAGE ?= $(FABRIC_BUILD)/fabric_placed.png
FABRIC_ROUTED_IMAGE ?= $(FABRIC_BUILD)/fabric_routed.png

fabric_image = FABRIC_DEF=$(1) FABRIC_IMAGE=$@ FABRIC_IMAGE_RESOLUTION=$(2) \
  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit $(FABRIC_SCRIPTS)/image.tcl > $(FABRIC_BUILD)/$(3).log 2>&1 \
  || { tail -5 $(FABRIC_BUILD)/$(3).log; exit 1; }

fabric-image: fabric-place $(FABRIC_IMAGE)

$(FABRIC_STAMPS)/image-placed: $(FABRIC_RESULTS)/3_5_place_dp.def $(FABRIC_TILE_VIEWS)/efpga_tile.lef \
  $(FABRIC_SCRIPTS)/image.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(FABRIC_IMAGE): $(FABRIC_STAMPS)/image-placed
	$(call fabric_image,$(FABRIC_RESULTS)/3_5_place_dp.def,0.2,image)
	test -s $@

# Stage reports: timing at both corners, and the clock trees against the tiles'
FABRIC_TIMING_STAGES := 4_cts 5_1_grt 6_final
FABRIC_CLOCK_STAGES := 4_cts 6_final

fabric_timing = $(FABRIC_FLOW) run RUN_SCRIPT=$(FABRIC_SCRIPTS)/timing_report.tcl \
  TIMING_STAGE=$(1) RUN_LOG_NAME_STEM=fabric_timing_$(1) > /dev/null
fabric_clocks = $(FABRIC_FLOW) run RUN_SCRIPT=$(FABRIC_SCRIPTS)/clock_report.tcl \
  CLOCK_STAGE=$(1) RUN_LOG_NAME_STEM=fabric_clocks_$(1) > /dev/null

$(FABRIC_TIMING_STAGES:%=$(FABRIC_STAMPS)/timing-%): $(FABRIC_STAMPS)/timing-%: $(FABRIC_RESULTS)/%.odb \
  $(FABRIC_RESULTS)/%.sdc $(FABRIC_CONFIG) $(FABRIC_TILE_USED) \
  $(addprefix $(FABRIC_SCRIPTS)/,timing_report.tcl stage.tcl) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_TIMING_STAGES:%=$(FABRIC_REPORTS)/fabric_timing_%.txt): $(FABRIC_REPORTS)/fabric_timing_%.txt: \
  $(FABRIC_STAMPS)/timing-%
	$(call fabric_timing,$*)

$(FABRIC_CLOCK_STAGES:%=$(FABRIC_STAMPS)/clocks-%): $(FABRIC_STAMPS)/clocks-%: $(FABRIC_RESULTS)/%.odb \
  $(FABRIC_RESULTS)/%.sdc $(FABRIC_CONFIG) $(FABRIC_TILE_USED) \
  $(addprefix $(FABRIC_SCRIPTS)/,clock_report.tcl stage.tcl) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_CLOCK_STAGES:%=$(FABRIC_REPORTS)/fabric_clocks_%.txt): $(FABRIC_REPORTS)/fabric_clocks_%.txt: \
  $(FABRIC_STAMPS)/clocks-%
	$(call fabric_clocks,$*)

# Clock trees, with setup and hold repair behind them
fabric-cts: fabric-place $(FABRIC_RESULTS)/4_cts.odb $(FABRIC_REPORTS)/fabric_clocks_4_cts.txt \
  $(FABRIC_REPORTS)/fabric_timing_4_cts.txt
	cat $(FABRIC_REPORTS)/fabric_clocks_4_cts.txt
	sed -n 1,20p $(FABRIC_REPORTS)/fabric_timing_4_cts.txt

$(FABRIC_STAMPS)/cts: $(FABRIC_RESULTS)/3_place.odb $(FABRIC_RESULTS)/3_place.sdc $(FABRIC_SDC) $(FABRIC_SHIFT_SDC) \
  $(FABRIC_CONFIG) $(FABRIC_TILE_USED) $(addprefix $(FABRIC_SCRIPTS)/,clock_wires.tcl cts.tcl) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_RESULTS)/4_cts.odb $(FABRIC_RESULTS)/4_cts.sdc &: $(FABRIC_STAMPS)/cts
	$(FABRIC_FLOW) do-cts

# Global and detailed routing, with repair at global route
fabric-route: fabric-cts $(FABRIC_RESULTS)/5_route.odb $(FABRIC_REPORTS)/fabric_timing_5_1_grt.txt
	sed -n 1,20p $(FABRIC_REPORTS)/fabric_timing_5_1_grt.txt

$(FABRIC_STAMPS)/route: $(FABRIC_RESULTS)/4_cts.odb $(FABRIC_RESULTS)/4_cts.sdc $(FABRIC_CONFIG) $(FABRIC_TILE_USED) \
  $(FABRIC_SCRIPTS)/route.tcl FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_RESULTS)/5_1_grt.odb $(FABRIC_RESULTS)/5_1_grt.sdc $(FABRIC_RESULTS)/5_route.odb \
  $(FABRIC_RESULTS)/5_route.sdc &: $(FABRIC_STAMPS)/route
	$(FABRIC_FLOW) do-route

# Threshold recovery on the routed top, written as the flow's fill stage
fabric-eco: fabric-route $(FABRIC_RESULTS)/6_1_fill.odb

$(FABRIC_STAMPS)/eco: $(FABRIC_RESULTS)/5_route.odb $(FABRIC_RESULTS)/5_route.sdc $(FABRIC_CONFIG) \
  $(FABRIC_TILE_USED) $(addprefix $(FABRIC_SCRIPTS)/,eco.tcl stage.tcl) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(FABRIC_RESULTS)/6_1_fill.odb $(FABRIC_RESULTS)/6_1_fill.sdc &: $(FABRIC_STAMPS)/eco
	$(FABRIC_FLOW) run RUN_SCRIPT=$(FABRIC_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	grep '^Fabric ECO:' $(FABRIC_BUILD)/orfs/logs/asap7/fabric/base/6_eco.log

# Final database, netlist, DEF and GDS with the tiles merged
FABRIC_FINAL_FILES := $(addprefix $(FABRIC_RESULTS)/6_final.,odb def v spef sdc gds)

fabric-final: fabric-eco $(FABRIC_FINAL_FILES) $(FABRIC_REPORTS)/fabric_clocks_6_final.txt \
  $(FABRIC_REPORTS)/fabric_timing_6_final.txt
	cat $(FABRIC_REPORTS)/fabric_clocks_6_final.txt
	sed -n 1,20p $(FABRIC_REPORTS)/fabric_timing_6_final.txt

$(FABRIC_STAMPS)/final: $(FABRIC_RESULTS)/6_1_fill.odb $(FABRIC_RESULTS)/6_1_fill.sdc $(FABRIC_CONFIG) \
  $(FABRIC_TILE_USED) $(wildcard $(FABRIC_TILE_GDS)) $(FABRIC_SCRIPTS)/final.tcl FORCE
	$(call stamp,$(FABRIC_SETTINGS) $(KLAYOUT_VERSION))

$(FABRIC_FINAL_FILES) &: $(FABRIC_STAMPS)/final
	$(FABRIC_FLOW) do-6_final.sdc do-6_report do-gds

fabric-routed-image: fabric-final $(FABRIC_ROUTED_IMAGE)

$(FABRIC_STAMPS)/image-routed: $(FABRIC_RESULTS)/6_final.def $(FABRIC_TILE_VIEWS)/efpga_tile.lef \
  $(FABRIC_SCRIPTS)/image.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(FABRIC_ROUTED_IMAGE): $(FABRIC_STAMPS)/image-routed
	$(call fabric_image,$(FABRIC_RESULTS)/6_final.def,0.4,routed_image)
	test -s $@

# The whole top, from synthesis to the routed GDS, with its bump map and pictures
fabric: fabric-final fabric-bumps fabric-image fabric-routed-image

# Copy the bump map into the sign-off configuration, which commits it
.PHONY: signoff-bumps
signoff-bumps: fabric-bumps
	sed -e '1s|.*|# Bump map of the fabric: the sources of the IR check. Generated by\n# flow/fabric/bumps.tcl from the power grid (make fabric-bumps) and copied\n# here by make signoff-bumps; do not edit.|' $(FABRIC_BUMPS) > $(FABRIC_ROOT)/signoff/fabric_bumps.toml

# Views of the routed top for the chip: abstract LEF, Liberty and SPEF at
# each corner, one corner a session, over the routed tile's own views. The
# constraints lose their driving cells and derates, as for the tile.
FABRIC_VIEWS := $(FABRIC_BUILD)/views
FABRIC_CORNERS := slow typical fast
FABRIC_VIEWS_FILES := $(FABRIC_VIEWS)/efpga_fabric.lef \
  $(foreach corner,$(FABRIC_CORNERS),$(FABRIC_VIEWS)/efpga_fabric_$(corner).lib $(FABRIC_VIEWS)/efpga_fabric_$(corner).spef)

.PHONY: fabric-views check-barred-fabric

ifeq ($(FABRIC_TILE_VIEWS),$(FABRIC_TILE_FINAL))
fabric-views: $(FABRIC_VIEWS_FILES)
else
fabric-views:
	@echo "No views of the routed tile in $(FABRIC_TILE_FINAL): run make routed-tile first"
	@exit 1
endif

$(FABRIC_STAMPS)/view-constraints: $(FABRIC_SDC) FORCE
	$(call stamp)

$(FABRIC_VIEWS)/efpga_fabric_views.sdc: $(FABRIC_STAMPS)/view-constraints
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate $(FABRIC_SDC) > $@

$(addprefix $(FABRIC_STAMPS)/views-,$(FABRIC_CORNERS)): $(FABRIC_STAMPS)/views-%: $(FABRIC_RESULTS)/6_final.odb \
  $(FABRIC_VIEWS)/efpga_fabric_views.sdc $(FABRIC_TILE_FINAL)/efpga_tile_%.lib $(FABRIC_SCRIPTS)/views.tcl FORCE
	$(call stamp,$(FABRIC_PNR_VERSION) $(FABRIC_PNR))

define fabric_views
	VIEWS_CORNER=$(1) VIEWS_DB=$(FABRIC_RESULTS)/6_final.odb VIEWS_SDC=$(FABRIC_VIEWS)/efpga_fabric_views.sdc \
	  VIEWS_DIR=$(FABRIC_VIEWS) VIEWS_TILE=$(FABRIC_TILE_FINAL) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FABRIC_PNR) -no_init -threads 8 $(FABRIC_SCRIPTS)/views.tcl > $(FABRIC_VIEWS)/$(1).log 2>&1 \
	  || { tail -n 20 $(FABRIC_VIEWS)/$(1).log; exit 1; }
	grep '^Fabric views:' $(FABRIC_VIEWS)/$(1).log
endef

$(FABRIC_VIEWS)/efpga_fabric_slow.lib $(FABRIC_VIEWS)/efpga_fabric_slow.spef $(FABRIC_VIEWS)/efpga_fabric.lef &: \
  $(FABRIC_STAMPS)/views-slow
	$(call fabric_views,slow)

$(FABRIC_VIEWS)/efpga_fabric_%.lib $(FABRIC_VIEWS)/efpga_fabric_%.spef &: $(FABRIC_STAMPS)/views-%
	$(call fabric_views,$*)

# Fail on any cell that the layout may not use, other than the clock gates
# that the source instantiates by name
check-barred-fabric: fabric-final
	$(FABRIC_ROOT)/scripts/check_barred.sh $(FABRIC_RESULTS)/6_final.v '$(FABRIC_DONT_USE)' '$(BARRED_KEPT)'
