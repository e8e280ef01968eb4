# Lithophone-EFPGA build

include tools/tools.mk
include flow/stamp.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export QT_QPA_PLATFORM := offscreen

# Tile sources and build folders
TILE_RTL := rtl/efpga_pkg.sv rtl/efpga_clock_gate.sv rtl/efpga_lut.sv rtl/efpga_crossbar.sv \
  rtl/efpga_cluster.sv rtl/efpga_switch_network.sv rtl/efpga_link_select.sv \
  rtl/efpga_config_plane.sv rtl/efpga_tile.sv
TILE_SDC ?= constraints/tile_func.sdc
TILE ?= build/tile
TILE_CONFIG ?= flow/tile/config.mk
TILE_SIGNOFF ?= signoff/tile.toml
TILE_SYNTH_SDC ?= $(TILE_SDC)
TILE_STAMPS := $(TILE)/stamps
TILE_RESULTS := $(TILE)/results/asap7/efpga_tile/base
TILE_REPORTS := $(TILE)/reports/asap7/efpga_tile/base

# Slow-corner libraries, LVT and SLVT
TILE_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

comma := ,
TILE_LIBERTY_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(TILE_LIBERTY))))

# Cells that layout may not use: the platform's list, less the scan flops
# that it swaps in, with the flops and latches that have no scan twin
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Fillers of both threshold voltages, without the decap cells, whose M1 can
# come too close to routed wires
TILE_FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# The stock flow on the tile
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(TILE_DONT_USE)' FILL_CELLS='$(TILE_FILL_CELLS)'

.PRECIOUS: $(TILE_STAMPS)/views-%

.PHONY: all tile synth-tile floorplan-tile place-tile detail-place-tile cts-tile global-route-tile route-tile \
  eco-tile final-tile views-tile equiv-tile check-floorplan-tile test-check-floorplan picture-tile \
  picture-routed-tile routed-tile early-signoff-tile path-classes-tile clean-tile check-barred-tile test-check-barred handoff FORCE
all: tile
tile: detail-place-tile check-floorplan-tile picture-tile
routed-tile: final-tile check-barred-tile views-tile picture-routed-tile

# Synthesis
synth-tile: $(TILE)/synth/efpga_tile.v

$(TILE_STAMPS)/synth: $(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_CMD) $(SYNTH_THREADS))

$(TILE)/synth/efpga_tile.v: $(TILE_STAMPS)/synth
	rm -rf $(TILE)/synth
	mkdir -p $(TILE)/synth $(TILE)/logs
	$(SYNTH_CMD) efpga_tile $(TILE)/synth $(TILE_SYNTH_SDC) $(SYNTH_THREADS) $(TILE_RTL) 2>&1 | tee $(TILE)/logs/synth.log
	scripts/report_cells.sh $@ | tee $(TILE)/synth/summary.txt

# Floorplan: outline, scan flops, taps, grid and pins
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_STAMPS)/floorplan: $(TILE)/synth/efpga_tile.v $(TILE_SDC) $(TILE_CONFIG) flow/tile/floorplan.tcl \
  flow/scan/swap.tcl flow/tile/pdn.tcl flow/tile/pins.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE))

$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc &: $(TILE_STAMPS)/floorplan
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/efpga_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan

# Global placement, where the chains are stitched: the stopping point in CI
place-tile: $(TILE_RESULTS)/3_3_place_gp.odb

$(TILE_STAMPS)/place: $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_CONFIG) \
  flow/tile/guides.tcl flow/scan/stitch.tcl flow/scan/enable_tree.tcl flow/tile/report.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE))

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/place
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/report.tcl REPORT_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=report_place

# Repair and detailed placement
detail-place-tile: $(TILE_RESULTS)/3_place.odb

$(TILE_STAMPS)/detail-place: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_CONFIG) \
  flow/tile/report.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE))

$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_RESULTS)/3_place.def &: $(TILE_STAMPS)/detail-place
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/report.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=report_detail_place

# Clock tree, with setup and hold repair behind it
cts-tile: $(TILE_RESULTS)/4_cts.odb

$(TILE_STAMPS)/cts: $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_SDC) $(TILE_CONFIG) \
  flow/tile/clock_wires.tcl flow/tile/cts.tcl flow/scan/reorder.tcl scripts/clock_report.tcl flow/tile/timing.tcl \
  flow/tile/parasitics.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE))

$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc &: $(TILE_STAMPS)/cts
	$(TILE_FLOW) do-4_1_cts do-4_cts
	$(TILE_FLOW) run RUN_SCRIPT=scripts/clock_report.tcl CLOCK_STAGE=4_cts RUN_LOG_NAME_STEM=clock_report_cts
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/timing.tcl TIMING_STAGE=4_cts RUN_LOG_NAME_STEM=timing_cts

# Global route, with repair on its estimates. The last incremental route may
# leave an edge over the capacity that the layer adjustments leave to it
# only where the edge still has free tracks for the detailed router, as the
# router's last GRT-9010 message tells.
global-route-tile: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_STAMPS)/global-route: $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_CONFIG) \
  flow/tile/route.tcl flow/tile/timing.tcl flow/tile/parasitics.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/global-route
	rm -f $(TILE_REPORTS)/congestion*.rpt
	$(TILE_FLOW) do-5_1_grt
	@if [ -s $(TILE_REPORTS)/congestion_post_recover_power.rpt ] && ! grep 'GRT-9010' $(TILE)/logs/asap7/efpga_tile/base/5_1_grt.log \
	  | tail -n 1 | grep -q 'all have free tracks'; then \
	  echo "global route overflows, see $(TILE_REPORTS)/congestion_post_recover_power.rpt"; exit 1; fi
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/timing.tcl TIMING_STAGE=5_1_grt RUN_LOG_NAME_STEM=timing_global_route

# Detailed route and fill
route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_STAMPS)/route: $(TILE_RESULTS)/5_1_grt.odb $(TILE_CONFIG) flow/tile/timing.tcl \
  flow/tile/parasitics.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE) $(TILE_FILL_CELLS))

$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc &: $(TILE_STAMPS)/route
	$(TILE_FLOW) do-5_2_route
	@if [ -s $(TILE_REPORTS)/5_route_drc.rpt ]; then \
	  echo "detailed route left violations, see $(TILE_REPORTS)/5_route_drc.rpt"; exit 1; fi
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/timing.tcl TIMING_STAGE=5_route RUN_LOG_NAME_STEM=timing_route

# Timing ECO on the routed tile, written as the flow's fill stage
eco-tile: $(TILE_RESULTS)/6_1_fill.odb

$(TILE_STAMPS)/eco: $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc $(TILE_CONFIG) flow/tile/eco.tcl \
  flow/tile/parasitics.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS) $(TILE_DONT_USE) $(TILE_FILL_CELLS))

$(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc &: $(TILE_STAMPS)/eco
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_eco

# Final database, DEF, netlist, SPEF and GDS, with the pin shapes copied to
# drawn metal
final-tile: $(TILE_RESULTS)/6_final.gds

$(TILE_STAMPS)/final: $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc $(TILE_RESULTS)/5_route.sdc \
  $(TILE_CONFIG) flow/tile/gds_pins.py flow/tile/timing.tcl flow/tile/parasitics.tcl scripts/clock_report.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(ORFS_TOOL_VARS))

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
  $(TILE_RESULTS)/6_final.gds &: $(TILE_STAMPS)/final
	$(TILE_FLOW) do-6_final.sdc do-6_report do-gds
	klayout -zz -rd gds=$(TILE_RESULTS)/6_final.gds -r flow/tile/gds_pins.py
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/timing.tcl TIMING_STAGE=6_final RUN_LOG_NAME_STEM=timing_final
	$(TILE_FLOW) run RUN_SCRIPT=scripts/clock_report.tcl CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=clock_report_final

# Fail on any cell that the layout may not use, other than the clock gates
# that the source instantiates by name. CI checks the global placement with
# BARRED_STAGE=3_3_place_gp.
BARRED_STAGE ?= 6_final
BARRED_KEPT = $(sort $(shell grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_S?[LR]\b' rtl/*.sv))

check-barred-tile: $(TILE_RESULTS)/$(BARRED_STAGE).odb
	scripts/check_barred.sh $(TILE_RESULTS)/$(BARRED_STAGE).v '$(TILE_DONT_USE)' '$(BARRED_KEPT)'

# The check must fail on a netlist that holds a barred inverter
test-check-barred:
	scripts/expect_failure.sh 'FAIL  1 of 3 cells in tests/cases/barred_cells.v are barred' \
	  scripts/check_barred.sh tests/cases/barred_cells.v '$(TILE_DONT_USE)' '$(BARRED_KEPT)'

# Views of the routed tile for the top: abstract LEF, Liberty and SPEF at
# each corner, one corner a session. The constraints lose their driving
# cells, which the timing model would count into every arc, and their
# derates, which the top applies to the model's arcs itself.
TILE_VIEWS := $(TILE)/views
TILE_CORNERS := slow typical fast
views-tile: $(TILE_VIEWS)/efpga_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/efpga_tile_$(corner).lib)

$(TILE_STAMPS)/view-constraints: $(TILE_SDC) FORCE
	$(call stamp)

$(TILE_VIEWS)/efpga_tile_views.sdc: $(TILE_STAMPS)/view-constraints
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate $(TILE_SDC) > $@

$(TILE_STAMPS)/views-%: $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/efpga_tile_views.sdc flow/tile/views.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(PNR_CMD))

define tile_views
	VIEWS_CORNER=$(1) VIEWS_DB=$(TILE_RESULTS)/6_final.odb VIEWS_SDC=$(TILE_VIEWS)/efpga_tile_views.sdc \
	  VIEWS_DIR=$(TILE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) -exit -no_init -threads 8 flow/tile/views.tcl > $(TILE_VIEWS)/$(1).log 2>&1 \
	  || { tail -n 20 $(TILE_VIEWS)/$(1).log; exit 1; }
	grep '^Tile views:' $(TILE_VIEWS)/$(1).log
endef

$(TILE_VIEWS)/efpga_tile_slow.lib $(TILE_VIEWS)/efpga_tile_slow.spef $(TILE_VIEWS)/efpga_tile.lef &: \
  $(TILE_STAMPS)/views-slow
	$(call tile_views,slow)

$(TILE_VIEWS)/efpga_tile_%.lib $(TILE_VIEWS)/efpga_tile_%.spef &: $(TILE_STAMPS)/views-%
	$(call tile_views,$*)

# Floorplan and scan targets held against the placed tile; CI checks the
# global placement with TILE_STAGE=3_3_place_gp
TILE_STAGE ?= 3_place

check-floorplan-tile: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(TILE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=$< RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a tile whose east and west links do not face each other
test-check-floorplan: $(TILE_RESULTS)/$(TILE_STAGE).odb
	scripts/expect_failure.sh 'FAIL  east and west links face each other link_out_e[3] and link_in_w[3]' \
	  $(TILE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=$< \
	  CHECK_EDIT=tests/cases/tile_pins_crossed.tcl RUN_LOG_NAME_STEM=check_floorplan_bad

# Layout pictures, placed and routed
picture-tile: $(TILE)/tile_placed.png
picture-routed-tile: $(TILE)/tile_routed.png

$(TILE_STAMPS)/picture-placed: $(TILE_RESULTS)/3_place.def flow/tile/picture.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(TILE_STAMPS)/picture-routed: $(TILE_RESULTS)/6_final.def flow/tile/picture.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(TILE)/tile_placed.png: $(TILE_STAMPS)/picture-placed
	PICTURE_DEF=$(TILE_RESULTS)/3_place.def PICTURE_PNG=$@ \
	  openroad -no_init -exit -no_splash flow/tile/picture.tcl 2>&1 | tail -n 3

$(TILE)/tile_routed.png: $(TILE_STAMPS)/picture-routed
	PICTURE_DEF=$(TILE_RESULTS)/6_final.def PICTURE_PNG=$@ \
	  openroad -no_init -exit -no_splash flow/tile/picture.tcl 2>&1 | tail -n 3

# Equivalence of the last placed netlist with the RTL, scan outputs aside
equiv-tile: $(TILE)/equiv/$(TILE_STAGE)/report.json

$(TILE_STAMPS)/equiv-$(TILE_STAGE): $(TILE_RESULTS)/$(TILE_STAGE).odb tools/equiv_tile.yaml \
  scripts/drop_port.py $(TILE_RTL) FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(TILE_LIBERTY))

# The checker refuses a path through a link, so it runs in the real folder
$(TILE)/equiv/$(TILE_STAGE)/report.json: $(TILE_STAMPS)/equiv-$(TILE_STAGE)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(REFERENCE_CMD) --top efpga_tile $(addprefix --lib ,$(TILE_LIBERTY)) --remove-port scan_out \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.found $(TILE_RTL)
	scripts/drop_port.py scan_out $(TILE_RESULTS)/$(TILE_STAGE).v $(@D)/in/net.v
	sed -e "s|@LIBERTY@|$(TILE_LIBERTY_LIST)|" \
	  -e "s|@HINTS@|$$(realpath $(TILE)/synth/stages)|" tools/equiv_tile.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_CMD) job.yaml

# Worst setup and hold of each class of path, for the run records
path-classes-tile: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(TILE_FLOW) run RUN_SCRIPT=flow/tile/path_classes.tcl CLASS_STAGE=$(TILE_STAGE) RUN_LOG_NAME_STEM=path_classes

# Early sign-off of the placed tile's constraints and taps
early-signoff-tile: $(TILE_RESULTS)/$(TILE_STAGE).odb
	signoff run $(TILE_SIGNOFF) --early $(TILE_RESULTS)/$(TILE_STAGE).def

clean-tile:
	rm -rf $(TILE)

# Top level, and the project's own checks
include flow/fabric/fabric.mk

# Hand-off views of both levels
include flow/handoff.mk

# Speed grade 983.04 MHz
include flow/grade.mk
include flow/fabric/grade.mk

# Spare cells of the grade
include scripts/spares.mk

# ECO 1 on the released top
include eco/eco1.mk

# ECO 2 on the grade's top
include eco/eco2.mk
include flow/eco2/eco2.mk

include scripts/checks.mk
include scripts/ci.mk
include model/model.mk
include scripts/signoff_checks.mk
include scripts/signoff.mk
include scripts/correlation.mk
include tools/mutant_proofs.mk

# Probes of run records
include runs/probes/probes.mk
