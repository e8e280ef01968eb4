# Fabric top-level targets

FABRIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FABRIC_ROOT)/tools/fabric_tools.mk

FLOW_HOME ?= /opt/orfs/flow
FABRIC_BUILD ?= $(FABRIC_ROOT)/build/fabric
FABRIC_CONFIG := $(FABRIC_ROOT)/flow/fabric/config.mk
FABRIC_RESULTS := $(FABRIC_BUILD)/orfs/results/asap7/fabric/base
FABRIC_REPORTS := $(FABRIC_BUILD)/orfs/reports/asap7/fabric/base

# Tile views, made from the tile's latest placed or floorplanned database
# until it is routed
FABRIC_TILE_RESULTS := $(FABRIC_ROOT)/build/tile/results/asap7/efpga_tile/base
FABRIC_TILE_DB ?= $(firstword $(wildcard $(addprefix $(FABRIC_TILE_RESULTS)/,3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
FABRIC_TILE_SDC ?= $(FABRIC_ROOT)/constraints/tile_func.sdc
FABRIC_TILE_VIEWS ?= $(FABRIC_BUILD)/tile
FABRIC_SDC ?= $(FABRIC_ROOT)/constraints/fabric_func.sdc

FABRIC_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FABRIC_CONFIG) $(FABRIC_FLOW_VARS) \
  FABRIC_BUILD=$(FABRIC_BUILD) FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) SDC_FILE=$(FABRIC_SDC) \
  -o $(FABRIC_RESULTS)/1_2_yosys.v -o $(FABRIC_RESULTS)/1_2_yosys.sdc

.PHONY: fabric-tile-views fabric-synth fabric-floorplan fabric-place fabric-bumps fabric-image fabric

# Write one corner per session
fabric_views = FABRIC_TILE_DB=$(FABRIC_TILE_DB) FABRIC_TILE_SDC=$(FABRIC_TILE_SDC) FABRIC_CORNER=$(1) \
  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
  $(FABRIC_PNR) $(FABRIC_ROOT)/flow/fabric/tile_views.tcl > $(FABRIC_TILE_VIEWS)/$(1).log 2>&1 \
  || { tail -5 $(FABRIC_TILE_VIEWS)/$(1).log; exit 1; }

$(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $(FABRIC_TILE_VIEWS)/efpga_tile.lef &: $(FABRIC_TILE_DB) $(FABRIC_TILE_SDC) \
  $(FABRIC_ROOT)/flow/fabric/tile_views.tcl
	mkdir -p $(FABRIC_TILE_VIEWS)
	$(call fabric_views,slow)

$(FABRIC_TILE_VIEWS)/efpga_tile_fast.lib: $(FABRIC_TILE_DB) $(FABRIC_TILE_SDC) $(FABRIC_ROOT)/flow/fabric/tile_views.tcl
	mkdir -p $(FABRIC_TILE_VIEWS)
	$(call fabric_views,fast)

fabric-tile-views: $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $(FABRIC_TILE_VIEWS)/efpga_tile_fast.lib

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
  tiles.tcl regions.tcl pdn.tcl bumps.tcl placed.tcl)

$(FABRIC_RESULTS)/1_2_yosys.v: $(FABRIC_BUILD)/synth/efpga_fabric.v $(FABRIC_SDC) $(FABRIC_LAYOUT_SCRIPTS) $(FABRIC_CONFIG)
	rm -rf $(FABRIC_BUILD)/orfs
	mkdir -p $(FABRIC_RESULTS)
	cp $(FABRIC_SDC) $(FABRIC_RESULTS)/1_2_yosys.sdc
	cp $< $@

fabric-floorplan: $(FABRIC_RESULTS)/1_2_yosys.v $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $(FABRIC_TILE_VIEWS)/efpga_tile_fast.lib
	$(FABRIC_FLOW) floorplan

fabric-place: $(FABRIC_RESULTS)/1_2_yosys.v $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $(FABRIC_TILE_VIEWS)/efpga_tile_fast.lib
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

fabric: fabric-place fabric-bumps fabric-image
