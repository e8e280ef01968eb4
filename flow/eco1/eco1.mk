# ECO 1 on the routed top of release 1.3

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ECO1_BUILD := $(ECO1_ROOT)/build/eco1
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_DIR := $(ECO1_ROOT)/flow/eco1
ECO1_LOGS := $(FABRIC_BUILD)/orfs/logs/asap7/fabric/eco1
ECO1_PATCH := $(ECO1_BUILD)/patch

.PHONY: eco1-synth eco1-patch eco1-layout eco1-final eco1-images eco1 eco1-views test-eco1-patch test-eco1-repair

# Synthesis of the patched sources, in the order that the design lists
# them, with the release's script, constraints and tile view
ECO1_RTL := $(addprefix $(ECO1_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ECO1_ROOT)/designs/fabric_eco1.json'))['files']))"))

$(ECO1_RTL): $(ECO1_SRC)/applied ;

$(ECO1_STAMPS)/synth: $(ECO1_RTL) $(FABRIC_SDC) $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib \
  $(ECO1_ROOT)/tools/fabric_synth.tcl FORCE
	$(call stamp,$(FABRIC_SYNTH_VERSION) $(FABRIC_SYNTH) $(FLOW_HOME))

$(ECO1_BUILD)/synth/efpga_fabric.v: $(ECO1_STAMPS)/synth
	mkdir -p $(ECO1_BUILD)/synth
	printf '%s\n' $(ECO1_RTL) > $(ECO1_BUILD)/synth/rtl.f
	FLOW_HOME=$(FLOW_HOME) $(FABRIC_SYNTH) $(ECO1_BUILD)/synth/rtl.f $(FABRIC_SDC) \
	  $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib $@.tmp $(ECO1_BUILD)/synth > $(ECO1_BUILD)/synth/synth.log 2>&1 \
	  || { tail -5 $(ECO1_BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	cat $(ECO1_BUILD)/synth/results.txt

eco1-synth: $(ECO1_BUILD)/synth/efpga_fabric.v

# Patch of the released netlist to the new one, proved end point by end
# point. The new clock gate takes the read-data gate's clock net. The
# tiles' scan inputs and the scan outputs differ by the stitching alone.
ECO1_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib
ECO1_PROVER := yosys-abc
ECO1_PROVER_VERSION := $(shell yosys-abc -c 'version' 2>/dev/null | tail -n 1)
ECO1_PATCH_ARGS = --clock-from u_first_drop.u_capture_gate.u_icg=u_register_port.u_rdata_gate.u_icg \
  --ignore 'u_tile_*/scan_in*' --ignore 'scan_out*' --prefix eco1_

ECO1_PATCH_CMD = python3 $(ECO1_ROOT)/scripts/eco_patch.py --new $(ECO1_BUILD)/synth/efpga_fabric.v \
  --database $(FABRIC_RESULTS)/6_final.v --database-def $(FABRIC_RESULTS)/6_final.def \
  --liberty $(ECO1_LIBERTY) --solver $(ECO1_PROVER) --work $(ECO1_PATCH)/proofs

$(ECO1_STAMPS)/patch: $(ECO1_BUILD)/synth/efpga_fabric.v $(FABRIC_RESULTS)/6_final.v $(FABRIC_RESULTS)/6_final.def \
  $(ECO1_ROOT)/scripts/eco_patch.py $(ECO1_LIBERTY) FORCE
	$(call stamp,$(ECO1_PROVER_VERSION) $(ECO1_PATCH_ARGS))

$(ECO1_PATCH)/edits.tcl $(ECO1_PATCH)/report.txt $(ECO1_PATCH)/summary.txt &: $(ECO1_STAMPS)/patch
	rm -rf $(ECO1_PATCH)
	mkdir -p $(ECO1_PATCH)/proofs
	$(ECO1_PATCH_CMD) $(ECO1_PATCH_ARGS) --tcl $(ECO1_PATCH)/edits.tcl.tmp --report $(ECO1_PATCH)/report.txt \
	  --summary $(ECO1_PATCH)/summary.txt | tee $(ECO1_PATCH)/patch.log | grep -v '^ECO patch: changed'
	mv $(ECO1_PATCH)/edits.tcl.tmp $(ECO1_PATCH)/edits.tcl

eco1-patch: $(ECO1_PATCH)/edits.tcl

# The patch must fail on a clock that it cannot map
test-eco1-patch: $(ECO1_BUILD)/synth/efpga_fabric.v
	mkdir -p $(ECO1_PATCH)/test/proofs
	$(ECO1_ROOT)/scripts/expect_failure.sh 'cannot map the clock' \
	  python3 $(ECO1_ROOT)/scripts/eco_patch.py --new $(ECO1_BUILD)/synth/efpga_fabric.v \
	  --database $(FABRIC_RESULTS)/6_final.v --liberty $(ECO1_LIBERTY) --solver $(ECO1_PROVER) \
	  --work $(ECO1_PATCH)/test/proofs --ignore 'u_tile_*/scan_in*' --ignore 'scan_out*' \
	  --tcl $(ECO1_PATCH)/test/edits.tcl --report $(ECO1_PATCH)/test/report.txt --summary $(ECO1_PATCH)/test/summary.txt

# Layout steps on the released database, as the flow variant eco1. Each
# step writes its database and the lists of new cells and touched nets.
ECO1_FLOW = $(FABRIC_FLOW) FLOW_VARIANT=eco1 ECO1_DIR=$(ECO1_DIR) ECO1_EDITS=$(ECO1_PATCH)/edits.tcl
ECO1_STEP_FILES = $(ECO1_CONFIG_FILES) $(ECO1_DIR)/common.tcl

ECO1_CONFIG_FILES = $(FABRIC_CONFIG) $(FABRIC_TILE_USED) $(FABRIC_SDC) $(FABRIC_SHIFT_SDC)

eco1_step = $(ECO1_FLOW) run RUN_SCRIPT=$(ECO1_DIR)/$(1).tcl RUN_LOG_NAME_STEM=$(2) > /dev/null \
  || { grep -E 'ECO|Error' $(ECO1_LOGS)/$(2).log | tail -n 20; exit 1; }; \
  grep '^ECO 1' $(ECO1_LOGS)/$(2).log

# Start from copies of the released final database and constraints
$(ECO1_STAMPS)/start: $(FABRIC_RESULTS)/6_final.odb $(FABRIC_RESULTS)/6_final.sdc FORCE
	$(call stamp)

$(ECO1_RESULTS)/6_eco1_0_start.odb $(ECO1_RESULTS)/6_eco1_0_start.sdc &: $(ECO1_STAMPS)/start
	mkdir -p $(ECO1_RESULTS)
	cp $(FABRIC_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco1_0_start.odb
	cp $(FABRIC_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_eco1_0_start.sdc

# Patch the netlist, swap the new flops and buffer the new clock gate
$(ECO1_STAMPS)/layout-patch: $(ECO1_RESULTS)/6_eco1_0_start.odb $(ECO1_RESULTS)/6_eco1_0_start.sdc \
  $(ECO1_PATCH)/edits.tcl $(ECO1_DIR)/patch.tcl $(FABRIC_SCAN)/fabric_swap.tcl $(ECO1_STEP_FILES) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(ECO1_RESULTS)/6_eco1_1_patch.odb $(ECO1_RESULTS)/6_eco1_1_patch.sdc $(ECO1_RESULTS)/6_eco1_1_patch.tcl &: \
  $(ECO1_STAMPS)/layout-patch
	$(call eco1_step,patch,6_eco1_1_patch)

# Place the new cells, stitch the new flops and join them to the enable tree
$(ECO1_STAMPS)/layout-place: $(addprefix $(ECO1_RESULTS)/6_eco1_1_patch.,odb sdc tcl) $(ECO1_DIR)/place.tcl \
  $(ECO1_STEP_FILES) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(ECO1_RESULTS)/6_eco1_2_place.odb $(ECO1_RESULTS)/6_eco1_2_place.sdc $(ECO1_RESULTS)/6_eco1_2_place.tcl \
  $(ECO1_REPORTS)/scan_chains.txt &: $(ECO1_STAMPS)/layout-place
	$(call eco1_step,place,6_eco1_2_place)

# Route the touched and new nets
$(ECO1_STAMPS)/layout-route: $(addprefix $(ECO1_RESULTS)/6_eco1_2_place.,odb sdc tcl) $(ECO1_DIR)/route.tcl \
  $(FABRIC_SCRIPTS)/route.tcl $(ECO1_STEP_FILES) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(ECO1_RESULTS)/6_eco1_3_route.odb $(ECO1_RESULTS)/6_eco1_3_route.sdc $(ECO1_RESULTS)/6_eco1_3_route.tcl &: \
  $(ECO1_STAMPS)/layout-route
	$(call eco1_step,route,6_eco1_3_route)

# Repair what the change needs, route again and fill, as the flow's fill stage
$(ECO1_STAMPS)/layout-repair: $(addprefix $(ECO1_RESULTS)/6_eco1_3_route.,odb sdc tcl) $(ECO1_DIR)/repair.tcl \
  $(FABRIC_SCRIPTS)/route.tcl $(ECO1_STEP_FILES) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.tcl &: $(ECO1_STAMPS)/layout-repair
	$(call eco1_step,repair,6_eco1_4_repair)

eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

# The repair must fail when a cell of the release changes. The test runs the
# repair step on a copy of the routed database in its own work folder, with
# one held buffer resized as hold repair returns. It reads the route step's
# results as they stand and builds nothing, so that it never starts a layout
# stage of the release.
ECO1_REPAIR_TEST := $(ECO1_BUILD)/test/repair
ECO1_REPAIR_TEST_RESULTS := $(ECO1_REPAIR_TEST)/results/asap7/fabric/eco1

test-eco1-repair:
	rm -rf $(ECO1_REPAIR_TEST)
	mkdir -p $(ECO1_REPAIR_TEST_RESULTS)
	cp $(addprefix $(ECO1_RESULTS)/6_eco1_3_route.,odb sdc tcl) $(ECO1_REPAIR_TEST_RESULTS)/
	$(ECO1_ROOT)/scripts/expect_failure.sh 'the repair changed 1 cells of the released top' \
	  $(ECO1_FLOW) WORK_HOME=$(ECO1_REPAIR_TEST) run RUN_SCRIPT=$(ECO1_ROOT)/tests/cases/eco1_repair_resized.tcl \
	  RUN_LOG_NAME_STEM=6_eco1_4_repair

# Final database, netlist, DEF, SPEF and GDS with the tiles merged, by the
# stock flow. Its final constraints are copied from the route stage, which
# this variant has not run, so the fill stage's stand in for them.
ECO1_FINAL_FILES := $(addprefix $(ECO1_RESULTS)/6_final.,odb def v spef sdc gds)

$(ECO1_STAMPS)/final: $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.sdc $(FABRIC_CONFIG) \
  $(FABRIC_TILE_USED) $(wildcard $(FABRIC_TILE_GDS)) $(FABRIC_SCRIPTS)/final.tcl FORCE
	$(call stamp,$(FABRIC_SETTINGS) $(KLAYOUT_VERSION))

$(ECO1_FINAL_FILES) &: $(ECO1_STAMPS)/final
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_FLOW) do-6_final.sdc do-6_report do-gds > $(ECO1_LOGS)/6_final_make.log 2>&1 \
	  || { tail -n 20 $(ECO1_LOGS)/6_final_make.log; exit 1; }
	test -s $(ECO1_RESULTS)/6_final.gds

# Timing and clock reports of the final layout, as the release writes them
$(ECO1_STAMPS)/reports: $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc $(FABRIC_CONFIG) $(FABRIC_TILE_USED) \
  $(addprefix $(FABRIC_SCRIPTS)/,timing_report.tcl clock_report.tcl stage.tcl) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(ECO1_REPORTS)/fabric_timing_6_final.txt $(ECO1_REPORTS)/fabric_clocks_6_final.txt &: $(ECO1_STAMPS)/reports
	$(ECO1_FLOW) run RUN_SCRIPT=$(FABRIC_SCRIPTS)/timing_report.tcl TIMING_STAGE=6_final \
	  RUN_LOG_NAME_STEM=fabric_timing_6_final > /dev/null
	$(ECO1_FLOW) run RUN_SCRIPT=$(FABRIC_SCRIPTS)/clock_report.tcl CLOCK_STAGE=6_final \
	  RUN_LOG_NAME_STEM=fabric_clocks_6_final > /dev/null

eco1-final: $(ECO1_FINAL_FILES) $(ECO1_REPORTS)/fabric_timing_6_final.txt $(ECO1_REPORTS)/fabric_clocks_6_final.txt
	cat $(ECO1_REPORTS)/fabric_clocks_6_final.txt
	sed -n 1,16p $(ECO1_REPORTS)/fabric_timing_6_final.txt

# Pictures: the routed top, and the register port with the new cells lit
ECO1_IMAGE := $(ECO1_BUILD)/eco1_routed.png
ECO1_CLOSEUP := $(ECO1_BUILD)/eco1_register_port.png

$(ECO1_STAMPS)/image: $(ECO1_RESULTS)/6_final.def $(FABRIC_TILE_VIEWS)/efpga_tile.lef $(FABRIC_SCRIPTS)/image.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(ECO1_IMAGE): $(ECO1_STAMPS)/image
	$(call fabric_image,$(ECO1_RESULTS)/6_final.def,0.4,eco1_routed_image)
	test -s $@

$(ECO1_STAMPS)/closeup: $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_1_fill.tcl $(FABRIC_TILE_VIEWS)/efpga_tile.lef \
  $(ECO1_DIR)/closeup.tcl FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(ECO1_CLOSEUP): $(ECO1_STAMPS)/closeup
	tclsh <<< 'source $(ECO1_RESULTS)/6_1_fill.tcl; puts [join $$eco_added_cells "\n"]' > $(ECO1_BUILD)/eco1_cells.txt
	ECO1_DEF=$(ECO1_RESULTS)/6_final.def ECO1_CELLS=$(ECO1_BUILD)/eco1_cells.txt ECO1_IMAGE=$@ \
	  FABRIC_TILE_VIEWS=$(FABRIC_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit $(ECO1_DIR)/closeup.tcl > $(ECO1_BUILD)/eco1_closeup.log 2>&1 \
	  || { tail -5 $(ECO1_BUILD)/eco1_closeup.log; exit 1; }
	grep '^ECO 1' $(ECO1_BUILD)/eco1_closeup.log
	test -s $@

eco1-images: $(ECO1_IMAGE) $(ECO1_CLOSEUP)

# The whole ECO, from the patched sources to the GDS, its reports and pictures
eco1: eco1-final eco1-images
	cat $(ECO1_PATCH)/summary.txt
	cat $(ECO1_REPORTS)/scan_chains.txt

# Views of the ECO top for the chip: abstract LEF, Liberty and SPEF at each
# corner, one corner a session, from the release's view constraints
ECO1_VIEWS := $(FABRIC_BUILD)/views_eco1
ECO1_VIEWS_FILES := $(ECO1_VIEWS)/efpga_fabric.lef \
  $(foreach corner,$(FABRIC_CORNERS),$(ECO1_VIEWS)/efpga_fabric_$(corner).lib $(ECO1_VIEWS)/efpga_fabric_$(corner).spef)

ifeq ($(FABRIC_TILE_VIEWS),$(FABRIC_TILE_FINAL))
eco1-views: $(ECO1_VIEWS_FILES)
else
eco1-views:
	@echo "No views of the routed tile in $(FABRIC_TILE_FINAL): run make routed-tile first"
	@exit 1
endif

$(addprefix $(ECO1_STAMPS)/views-,$(FABRIC_CORNERS)): $(ECO1_STAMPS)/views-%: $(ECO1_RESULTS)/6_final.odb \
  $(FABRIC_VIEWS)/efpga_fabric_views.sdc $(FABRIC_TILE_FINAL)/efpga_tile_%.lib $(FABRIC_SCRIPTS)/views.tcl FORCE
	$(call stamp,$(FABRIC_PNR_VERSION) $(FABRIC_PNR))

define eco1_views
	mkdir -p $(ECO1_VIEWS)
	VIEWS_CORNER=$(1) VIEWS_DB=$(ECO1_RESULTS)/6_final.odb VIEWS_SDC=$(FABRIC_VIEWS)/efpga_fabric_views.sdc \
	  VIEWS_DIR=$(ECO1_VIEWS) VIEWS_TILE=$(FABRIC_TILE_FINAL) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FABRIC_PNR) -no_init -threads 8 $(FABRIC_SCRIPTS)/views.tcl > $(ECO1_VIEWS)/$(1).log 2>&1 \
	  || { tail -n 20 $(ECO1_VIEWS)/$(1).log; exit 1; }
	grep '^Fabric views:' $(ECO1_VIEWS)/$(1).log
endef

$(ECO1_VIEWS)/efpga_fabric_slow.lib $(ECO1_VIEWS)/efpga_fabric_slow.spef $(ECO1_VIEWS)/efpga_fabric.lef &: \
  $(ECO1_STAMPS)/views-slow
	$(call eco1_views,slow)

$(ECO1_VIEWS)/efpga_fabric_%.lib $(ECO1_VIEWS)/efpga_fabric_%.spef &: $(ECO1_STAMPS)/views-%
	$(call eco1_views,$*)
