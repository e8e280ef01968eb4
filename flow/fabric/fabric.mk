# Fabric top-level targets

FABRIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FABRIC_ROOT)/tools/fabric_tools.mk

FLOW_HOME ?= /opt/orfs/flow
FABRIC_BUILD ?= $(FABRIC_ROOT)/build/fabric
FABRIC_CONFIG := $(FABRIC_ROOT)/flow/fabric/config.mk
FABRIC_RESULTS := $(FABRIC_BUILD)/orfs/results/asap7/fabric/base
FABRIC_REPORTS := $(FABRIC_BUILD)/orfs/reports/asap7/fabric/base

# Tile views: the routed tile's own once it has written all four, until
# then made here from its latest placed or floorplanned database
FABRIC_TILE_RESULTS := $(FABRIC_ROOT)/build/tile/results/asap7/efpga_tile/base
FABRIC_TILE_FINAL := $(FABRIC_ROOT)/build/tile/views
FABRIC_TILE_FINAL_VIEWS := $(addprefix $(FABRIC_TILE_FINAL)/efpga_tile,.lef _slow.lib _typical.lib _fast.lib)
ifeq ($(wildcard $(FABRIC_TILE_FINAL_VIEWS)),$(FABRIC_TILE_FINAL_VIEWS))
FABRIC_TILE_VIEWS ?= $(FABRIC_TILE_FINAL)
else
FABRIC_TILE_VIEWS ?= $(FABRIC_BUILD)/tile
endif
FABRIC_TILE_DB ?= $(firstword $(wildcard $(addprefix $(FABRIC_TILE_RESULTS)/,3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
FABRIC_TILE_SDC ?= $(FABRIC_ROOT)/constraints/tile_func.sdc
FABRIC_SDC ?= $(FABRIC_ROOT)/constraints/fabric_func.sdc

# Cells that layout may not use: the platform's list less the scan flops,
# with the flops and latches that have no scan twin
FABRIC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*

FABRIC_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FABRIC_CONFIG) $(FABRIC_FLOW_VARS) DONT_USE_CELLS='$(FABRIC_DONT_USE)' \
  FABRIC_BUILD=$(FABRIC_BUILD) FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) SDC_FILE=$(FABRIC_SDC) \
  -o $(FABRIC_RESULTS)/1_2_yosys.v -o $(FABRIC_RESULTS)/1_2_yosys.sdc

.PHONY: fabric-tile-views fabric-synth fabric-floorplan fabric-place fabric-bumps fabric-image fabric \
  fabric-cts fabric-route fabric-final fabric-routed-image

FABRIC_VIEW_FILES := $(addprefix $(FABRIC_TILE_VIEWS)/efpga_tile,.lef _slow.lib _typical.lib _fast.lib)

ifneq ($(FABRIC_TILE_VIEWS),$(FABRIC_TILE_FINAL))
# Write one corner per session
tile_stand_in_views = FABRIC_TILE_DB=$(FABRIC_TILE_DB) FABRIC_TILE_SDC=$(FABRIC_TILE_SDC) FABRIC_CORNER=$(1) \
  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
  $(FABRIC_PNR) $(FABRIC_ROOT)/flow/fabric/tile_views.tcl > $(FABRIC_TILE_VIEWS)/$(1).log 2>&1 \
  || { tail -5 $(FABRIC_TILE_VIEWS)/$(1).log; exit 1; }

$(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $(FABRIC_TILE_VIEWS)/efpga_tile.lef &: $(FABRIC_TILE_DB) $(FABRIC_TILE_SDC) \
  $(FABRIC_ROOT)/flow/fabric/tile_views.tcl
	mkdir -p $(FABRIC_TILE_VIEWS)
	$(call tile_stand_in_views,slow)

$(FABRIC_TILE_VIEWS)/efpga_tile_%.lib: $(FABRIC_TILE_DB) $(FABRIC_TILE_SDC) $(FABRIC_ROOT)/flow/fabric/tile_views.tcl
	mkdir -p $(FABRIC_TILE_VIEWS)
	$(call tile_stand_in_views,$*)
endif

fabric-tile-views: $(FABRIC_VIEW_FILES)

# Synthesize with the tile as a black box; the package comes first
FABRIC_RTL = $(FABRIC_ROOT)/rtl/efpga_pkg.sv $(filter-out %/efpga_pkg.sv,$(sort $(wildcard $(FABRIC_ROOT)/rtl/*.sv)))

$(FABRIC_BUILD)/synth/efpga_fabric.v: $(FABRIC_RTL) $(FABRIC_SDC) $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib \
  $(FABRIC_ROOT)/tools/fabric_synth.tcl
	mkdir -p $(FABRIC_BUILD)/synth
	printf '%s\n' $(FABRIC_RTL) > $(FABRIC_BUILD)/synth/rtl.f
	FLOW_HOME=$(FLOW_HOME) $(FABRIC_SYNTH) $(FABRIC_BUILD)/synth/rtl.f $(FABRIC_SDC) \
	  $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $@.tmp $(FABRIC_BUILD)/synth > $(FABRIC_BUILD)/synth/synth.log 2>&1 \
	  || { tail -5 $(FABRIC_BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	cat $(FABRIC_BUILD)/synth/results.txt

fabric-synth: $(FABRIC_BUILD)/synth/efpga_fabric.v

# Hand the netlist to the layout flow as its synthesis result. The flow is
# told that this file is old, so any change to it or to the scripts starts
# the layout afresh.
FABRIC_LAYOUT_SCRIPTS := $(addprefix $(FABRIC_ROOT)/flow/fabric/,geometry.tcl outline.tcl pins.tcl \
  tiles.tcl regions.tcl pdn.tcl bumps.tcl global_placed.tcl resized.tcl placed.tcl clock_wires.tcl cts.tcl route.tcl final.tcl) \
  $(addprefix $(FABRIC_ROOT)/flow/scan/,fabric_swap.tcl fabric_stitch.tcl fabric_enable_tree.tcl)

$(FABRIC_RESULTS)/1_2_yosys.v: $(FABRIC_BUILD)/synth/efpga_fabric.v $(FABRIC_SDC) $(FABRIC_LAYOUT_SCRIPTS) $(FABRIC_CONFIG)
	rm -rf $(FABRIC_BUILD)/orfs
	mkdir -p $(FABRIC_RESULTS)
	cp $(FABRIC_SDC) $(FABRIC_RESULTS)/1_2_yosys.sdc
	cp $< $@

fabric-floorplan: $(FABRIC_RESULTS)/1_2_yosys.v $(FABRIC_VIEW_FILES)
	$(FABRIC_FLOW) floorplan

fabric-place: $(FABRIC_RESULTS)/1_2_yosys.v $(FABRIC_VIEW_FILES)
	$(FABRIC_FLOW) place
	cat $(FABRIC_REPORTS)/fabric_placed_timing.rpt

# Write the bump map from the power grid
FABRIC_BUMPS ?= $(FABRIC_BUILD)/bumps.toml

fabric-bumps: fabric-floorplan
	FABRIC_DIR=$(FABRIC_ROOT)/flow/fabric FABRIC_BUMPS=$(FABRIC_BUMPS) PLACE_SITE=asap7sc7p5t \
	  FABRIC_DB=$(FABRIC_RESULTS)/2_floorplan.odb \
	  $(FABRIC_PNR) $(FABRIC_ROOT)/flow/fabric/bumps_run.tcl \
	  > $(FABRIC_BUILD)/bumps.log 2>&1 || { tail -5 $(FABRIC_BUILD)/bumps.log; exit 1; }
	grep '^Bumps:' $(FABRIC_BUILD)/bumps.log

# Draw the placed top
FABRIC_IMAGE ?= $(FABRIC_BUILD)/fabric_placed.png

fabric-image: fabric-place
	FABRIC_DEF=$(FABRIC_RESULTS)/3_5_place_dp.def FABRIC_IMAGE=$(FABRIC_IMAGE) \
	  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FABRIC_ROOT)/flow/fabric/image.tcl > $(FABRIC_BUILD)/image.log 2>&1 \
	  || { tail -5 $(FABRIC_BUILD)/image.log; exit 1; }
	test -s $(FABRIC_IMAGE)

# Stage reports: timing at both corners, and the clock trees against the tiles'
fabric_timing = $(FABRIC_FLOW) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/fabric/timing_report.tcl \
  TIMING_STAGE=$(1) RUN_LOG_NAME_STEM=fabric_timing_$(1) > /dev/null
fabric_clocks = $(FABRIC_FLOW) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/fabric/clock_report.tcl \
  CLOCK_STAGE=$(1) RUN_LOG_NAME_STEM=fabric_clocks_$(1) > /dev/null

# Clock trees, with setup and hold repair behind them
fabric-cts: fabric-place
	$(FABRIC_FLOW) cts
	$(call fabric_clocks,4_cts)
	$(call fabric_timing,4_cts)
	cat $(FABRIC_REPORTS)/fabric_clocks_4_cts.txt
	sed -n 1,20p $(FABRIC_REPORTS)/fabric_timing_4_cts.txt

# Global and detailed routing, with repair at global route
fabric-route: fabric-cts
	$(FABRIC_FLOW) route
	$(call fabric_timing,5_1_grt)
	sed -n 1,20p $(FABRIC_REPORTS)/fabric_timing_5_1_grt.txt

# Final database, netlist, DEF and GDS with the tiles merged
fabric-final: fabric-route
	$(FABRIC_FLOW) finish
	$(call fabric_clocks,6_final)
	$(call fabric_timing,6_final)
	cat $(FABRIC_REPORTS)/fabric_clocks_6_final.txt
	sed -n 1,20p $(FABRIC_REPORTS)/fabric_timing_6_final.txt

# Draw the routed top
FABRIC_ROUTED_IMAGE ?= $(FABRIC_BUILD)/fabric_routed.png

fabric-routed-image: fabric-final
	FABRIC_DEF=$(FABRIC_RESULTS)/6_final.def FABRIC_IMAGE=$(FABRIC_ROUTED_IMAGE) FABRIC_IMAGE_RESOLUTION=0.4 \
	  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FABRIC_ROOT)/flow/fabric/image.tcl > $(FABRIC_BUILD)/routed_image.log 2>&1 \
	  || { tail -5 $(FABRIC_BUILD)/routed_image.log; exit 1; }
	test -s $(FABRIC_ROUTED_IMAGE)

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
FABRIC_STAMPS := $(FABRIC_BUILD)/stamps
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

# The flow keeps its own stages up to date, so the routed database is
# remade by running it, and the stamps below hold back the views unless
# its content changed
$(FABRIC_RESULTS)/6_final.odb: fabric-final ;

$(FABRIC_VIEWS)/efpga_fabric_views.sdc: $(FABRIC_SDC)
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate $< > $@

$(addprefix $(FABRIC_STAMPS)/views-,$(FABRIC_CORNERS)): $(FABRIC_STAMPS)/views-%: $(FABRIC_RESULTS)/6_final.odb \
  $(FABRIC_VIEWS)/efpga_fabric_views.sdc $(FABRIC_TILE_FINAL)/efpga_tile_%.lib $(FABRIC_ROOT)/flow/fabric/views.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(FABRIC_PNR))

define fabric_views
	VIEWS_CORNER=$(1) VIEWS_DB=$(FABRIC_RESULTS)/6_final.odb VIEWS_SDC=$(FABRIC_VIEWS)/efpga_fabric_views.sdc \
	  VIEWS_DIR=$(FABRIC_VIEWS) VIEWS_TILE=$(FABRIC_TILE_FINAL) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FABRIC_PNR) -no_init -threads 8 $(FABRIC_ROOT)/flow/fabric/views.tcl > $(FABRIC_VIEWS)/$(1).log 2>&1 \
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
