# ECO 2, metal-only stage on the grade's routed top

ECO2_METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO2_METAL_DIR := $(ECO2_METAL_ROOT)/flow/eco2

# Folders: the routed top with spare cells, its tile, the stage's own, and
# the netlist of the changed sources
ECO2_METAL_BASE ?= build/fabric983
ECO2_METAL_TILE ?= build/tile983
ECO2_METAL_BUILD ?= build/eco2/metal
ECO2_METAL_NEW ?= build/eco2/synth/efpga_fabric.v

# Hold: NET:buf or NET:inv2 leads a net of the patch into its spare gates
# through a spare buffer or a pair of spare inverters of the same cluster.
# None is needed at the grade (runs/eco2.rst).
ECO2_METAL_DELAY ?=

ECO2_METAL_START := $(ECO2_METAL_BASE)/orfs/results/asap7/fabric/base
ECO2_METAL_STAMPS := $(ECO2_METAL_BUILD)/stamps
ECO2_METAL_MAP := $(ECO2_METAL_BUILD)/map
ECO2_METAL_RESULTS := $(ECO2_METAL_BUILD)/orfs/results/asap7/fabric/eco2
ECO2_METAL_REPORTS := $(ECO2_METAL_BUILD)/orfs/reports/asap7/fabric/eco2
ECO2_METAL_LOGS := $(ECO2_METAL_BUILD)/orfs/logs/asap7/fabric/eco2

# Wires of the patched nets may use M1 to M4 and V1 to V3 only: the router
# takes M2 to M4, and its pin access adds V1 and M1
ECO2_METAL_ROUTE_LAYERS := M2-M4
ECO2_METAL_LAYERS := M1 V1 M2 V2 M3 V3 M4

.PHONY: eco2-map eco2-patch eco2-route eco2-final eco2-checks eco2 test-eco2-guard test-eco2-checks

# The stock flow on the stage's own folder, with the grade's settings and tile
ECO2_METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO2_METAL_ROOT)/flow/fabric/config_983.mk $(FABRIC_FLOW_VARS) DONT_USE_CELLS='$(FABRIC_DONT_USE)' \
  FABRIC_BUILD=$(abspath $(ECO2_METAL_BUILD)) FABRIC_TILE_VIEWS=$(abspath $(ECO2_METAL_TILE))/views \
  FABRIC_TILE_GDS=$(abspath $(ECO2_METAL_TILE))/results/asap7/efpga_tile/base/6_final.gds \
  SDC_FILE=$(ECO2_METAL_ROOT)/constraints/fabric_983_func.sdc \
  WORK_HOME=$(abspath $(ECO2_METAL_BUILD))/orfs FLOW_VARIANT=eco2 NUM_CORES=4 \
  ECO2_DIR=$(ECO2_METAL_DIR) ECO2_EDITS=$(abspath $(ECO2_METAL_MAP))/edits.tcl \
  ECO2_ROUTE_LAYERS=$(ECO2_METAL_ROUTE_LAYERS)

eco2_step = mkdir -p $(ECO2_METAL_LOGS) && $(ECO2_METAL_FLOW) run RUN_SCRIPT=$(ECO2_METAL_DIR)/$(1).tcl \
  RUN_LOG_NAME_STEM=$(2) > /dev/null \
  || { grep -E 'ECO 2|Error' $(ECO2_METAL_LOGS)/$(2).log | tail -n 20; exit 1; }; \
  grep '^ECO 2' $(ECO2_METAL_LOGS)/$(2).log

ECO2_METAL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(ECO2_METAL_TILE)/views/efpga_tile_slow.lib
ECO2_METAL_PROVER_VERSION := $(shell yosys-abc -c 'version' 2>/dev/null | tail -n 1)
ECO2_METAL_MAP_ARGS = --new $(ECO2_METAL_NEW) --liberty $(ECO2_METAL_LIBERTY) \
  --ignore 'u_tile_*/scan_in*' --ignore 'scan_out*' --route-layers '$(ECO2_METAL_LAYERS)' --solver yosys-abc \
  $(foreach delay,$(ECO2_METAL_DELAY),--delay $(delay))

# Map the changed cone onto the spare cells nearest the changed register
$(ECO2_METAL_STAMPS)/map: $(ECO2_METAL_NEW) $(ECO2_METAL_START)/6_final.v $(ECO2_METAL_START)/6_final.def \
  $(ECO2_METAL_DIR)/map.py $(ECO2_METAL_ROOT)/scripts/eco_patch.py $(ECO2_METAL_LIBERTY) FORCE
	$(call stamp,$(ECO2_METAL_PROVER_VERSION) $(ECO2_METAL_MAP_ARGS))

$(ECO2_METAL_MAP)/edits.tcl $(ECO2_METAL_MAP)/report.txt &: $(ECO2_METAL_STAMPS)/map
	rm -rf $(ECO2_METAL_MAP)
	mkdir -p $(ECO2_METAL_MAP)/proofs
	python3 $(ECO2_METAL_DIR)/map.py $(ECO2_METAL_MAP_ARGS) --database $(ECO2_METAL_START)/6_final.v \
	  --database-def $(ECO2_METAL_START)/6_final.def --work $(ECO2_METAL_MAP)/proofs \
	  --tcl $(ECO2_METAL_MAP)/edits.tcl.tmp --report $(ECO2_METAL_MAP)/report.txt | tee $(ECO2_METAL_MAP)/map.log
	mv $(ECO2_METAL_MAP)/edits.tcl.tmp $(ECO2_METAL_MAP)/edits.tcl

eco2-map: $(ECO2_METAL_MAP)/edits.tcl

# Start from copies of the routed top's database, constraints and DEF
$(ECO2_METAL_STAMPS)/start: $(addprefix $(ECO2_METAL_START)/6_final.,odb sdc def) FORCE
	$(call stamp)

$(addprefix $(ECO2_METAL_RESULTS)/6_eco2_0_start.,odb sdc def) &: $(ECO2_METAL_STAMPS)/start
	mkdir -p $(ECO2_METAL_RESULTS)
	for kind in odb sdc def; do cp $(ECO2_METAL_START)/6_final.$$kind $(ECO2_METAL_RESULTS)/6_eco2_0_start.$$kind; done

# Guard: cells, fill, pins, grid and every net but the patched ones as at the start
eco2_guard = python3 $(ECO2_METAL_DIR)/guard.py $(ECO2_METAL_RESULTS)/6_eco2_0_start.def $(1) \
  --nets $(ECO2_METAL_RESULTS)/6_eco2_1_patch.nets

# Connect the spare cells, move the register's input and take out the changed nets' wires
$(ECO2_METAL_STAMPS)/patch: $(addprefix $(ECO2_METAL_RESULTS)/6_eco2_0_start.,odb sdc def) \
  $(ECO2_METAL_MAP)/edits.tcl $(addprefix $(ECO2_METAL_DIR)/,patch.tcl common.tcl guard.py) FORCE
	$(call stamp,$(FABRIC_SETTINGS))

$(addprefix $(ECO2_METAL_RESULTS)/6_eco2_1_patch.,odb sdc def tcl nets) &: $(ECO2_METAL_STAMPS)/patch
	$(call eco2_step,patch,6_eco2_1_patch)
	$(call eco2_guard,$(ECO2_METAL_RESULTS)/6_eco2_1_patch.def)

eco2-patch: $(ECO2_METAL_RESULTS)/6_eco2_1_patch.def

# Route the changed nets alone in a session from the DEF, and splice their
# wiring into the patched DEF
$(ECO2_METAL_STAMPS)/route: $(addprefix $(ECO2_METAL_RESULTS)/6_eco2_1_patch.,def tcl nets) \
  $(addprefix $(ECO2_METAL_DIR)/,route.tcl common.tcl splice.py guard.py) $(FABRIC_SCRIPTS)/route.tcl FORCE
	$(call stamp,$(FABRIC_SETTINGS) $(ECO2_METAL_ROUTE_LAYERS) $(ECO2_METAL_LAYERS))

$(ECO2_METAL_RESULTS)/6_eco2_3_splice.def: $(ECO2_METAL_STAMPS)/route
	$(call eco2_step,route,6_eco2_2_route)
	python3 $(ECO2_METAL_DIR)/splice.py --patched $(ECO2_METAL_RESULTS)/6_eco2_1_patch.def \
	  --routed $(ECO2_METAL_RESULTS)/6_eco2_2_route.def --nets $(ECO2_METAL_RESULTS)/6_eco2_1_patch.nets \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --layers '$(ECO2_METAL_LAYERS)' \
	  --out $@.tmp
	$(call eco2_guard,$@.tmp)
	mv $@.tmp $@

eco2-route: $(ECO2_METAL_RESULTS)/6_eco2_3_splice.def

# Final database, netlist, DEF, SPEF and GDS with the tiles merged, by the
# stock flow's final stage on the spliced layout, read back from its DEF
$(ECO2_METAL_STAMPS)/final: $(ECO2_METAL_RESULTS)/6_eco2_3_splice.def $(ECO2_METAL_RESULTS)/6_eco2_1_patch.sdc \
  $(ECO2_METAL_DIR)/load.tcl $(FABRIC_SCRIPTS)/final.tcl FORCE
	$(call stamp,$(FABRIC_SETTINGS) $(KLAYOUT_VERSION))

ECO2_METAL_FINAL := $(addprefix $(ECO2_METAL_RESULTS)/6_final.,odb def v spef sdc gds)

$(ECO2_METAL_FINAL) &: $(ECO2_METAL_STAMPS)/final
	$(call eco2_step,load,6_eco2_3_load)
	cp $(ECO2_METAL_RESULTS)/6_eco2_1_patch.sdc $(ECO2_METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO2_METAL_RESULTS)/6_eco2_1_patch.sdc $(ECO2_METAL_RESULTS)/5_route.sdc
	$(ECO2_METAL_FLOW) do-6_final.sdc do-6_report do-gds > $(ECO2_METAL_LOGS)/6_final_make.log 2>&1 \
	  || { tail -n 20 $(ECO2_METAL_LOGS)/6_final_make.log; exit 1; }
	diff -q -I '^# generated-by' $(ECO2_METAL_RESULTS)/6_eco2_3_splice.def $(ECO2_METAL_RESULTS)/6_final.def > /dev/null \
	  || { echo "ECO 2 final: 6_final.def differs from the spliced DEF"; exit 1; }
	@echo "ECO 2 final: 6_final.def is the spliced DEF; GDS merged with the tile's"
	test -s $(ECO2_METAL_RESULTS)/6_final.gds

eco2-final: $(ECO2_METAL_FINAL)

# Checks of the result: the guard, the masks against the start's GDS, every
# end point against the new netlist, the wiring and the timing
$(ECO2_METAL_STAMPS)/checks: $(ECO2_METAL_FINAL) $(ECO2_METAL_START)/6_final.gds $(ECO2_METAL_NEW) \
  $(addprefix $(ECO2_METAL_DIR)/,check.tcl timing.tcl common.tcl guard.py masks.py map.py) FORCE
	$(call stamp,$(FABRIC_SETTINGS) $(ECO2_METAL_LAYERS))

$(ECO2_METAL_REPORTS)/eco2_checks.txt: $(ECO2_METAL_STAMPS)/checks
	mkdir -p $(ECO2_METAL_REPORTS) $(ECO2_METAL_MAP)/verify
	{ $(call eco2_guard,$(ECO2_METAL_RESULTS)/6_final.def) && \
	  python3 $(ECO2_METAL_DIR)/masks.py $(ECO2_METAL_START)/6_final.gds $(ECO2_METAL_RESULTS)/6_final.gds \
	    --allowed '$(ECO2_METAL_LAYERS)' && \
	  python3 $(ECO2_METAL_DIR)/map.py $(ECO2_METAL_MAP_ARGS) --database $(ECO2_METAL_RESULTS)/6_final.v \
	    --work $(ECO2_METAL_MAP)/verify --verify | grep -E 'end points compared|pass|FAIL'; } > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	$(call eco2_step,timing,6_eco2_4_timing_start) | tee -a $@.tmp
	$(call eco2_step,check,6_eco2_5_check) | tee -a $@.tmp
	mv $@.tmp $@
	cat $@

eco2-checks: $(ECO2_METAL_REPORTS)/eco2_checks.txt

# The whole stage, from the mapping to the checked GDS
eco2: eco2-checks
	sed -n '/^Changed/,/^Nearest/p' $(ECO2_METAL_MAP)/report.txt

# The guard must stop a patch that moves one filler cell. The test runs the
# patch step on the stage's start in a folder of its own, and builds nothing
# of the stage.
ECO2_METAL_TEST := $(ECO2_METAL_BUILD)/test
ECO2_METAL_TEST_RESULTS := $(ECO2_METAL_TEST)/orfs/results/asap7/fabric/eco2

test-eco2-guard:
	rm -rf $(ECO2_METAL_TEST)
	mkdir -p $(ECO2_METAL_TEST_RESULTS) $(ECO2_METAL_TEST)/orfs/logs/asap7/fabric/eco2
	cp $(addprefix $(ECO2_METAL_RESULTS)/6_eco2_0_start.,odb sdc def) $(ECO2_METAL_TEST_RESULTS)/
	$(ECO2_METAL_FLOW) WORK_HOME=$(abspath $(ECO2_METAL_TEST))/orfs \
	  ECO2_EDIT=$(ECO2_METAL_ROOT)/tests/cases/eco2_filler_moved.tcl run RUN_SCRIPT=$(ECO2_METAL_DIR)/patch.tcl \
	  RUN_LOG_NAME_STEM=6_eco2_1_patch > /dev/null
	grep '^ECO 2 patch: applying\|^ECO 2 test' $(ECO2_METAL_TEST)/orfs/logs/asap7/fabric/eco2/6_eco2_1_patch.log
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh '1 fill cells changed' \
	  python3 $(ECO2_METAL_DIR)/guard.py $(ECO2_METAL_TEST_RESULTS)/6_eco2_0_start.def \
	  $(ECO2_METAL_TEST_RESULTS)/6_eco2_1_patch.def --nets $(ECO2_METAL_TEST_RESULTS)/6_eco2_1_patch.nets

# The stage's own checks must each stop a bad input: the rule check with a
# sheet of M2 over the new net, the timing with 200 ps of hold
# uncertainty, the masks with M4 held, the proof on the start's netlist
# and the splice with M4 barred. They read the stage's results as they
# stand.
test-eco2-checks:
	rm -rf $(ECO2_METAL_TEST)
	mkdir -p $(ECO2_METAL_TEST)/verify $(ECO2_METAL_TEST_RESULTS) $(ECO2_METAL_TEST)/orfs/logs/asap7/fabric/eco2
	cp $(addprefix $(ECO2_METAL_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 6_eco2_1_patch.tcl) $(ECO2_METAL_TEST_RESULTS)/
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh 'the patched nets break the rules' \
	  $(ECO2_METAL_FLOW) WORK_HOME=$(abspath $(ECO2_METAL_TEST))/orfs \
	  ECO2_EDIT=$(ECO2_METAL_ROOT)/tests/cases/eco2_wire_short.tcl run RUN_SCRIPT=$(ECO2_METAL_DIR)/check.tcl \
	  RUN_LOG_NAME_STEM=6_eco2_5_check
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh 'ECO 2 check: worst slack' \
	  $(ECO2_METAL_FLOW) WORK_HOME=$(abspath $(ECO2_METAL_TEST))/orfs \
	  ECO2_EDIT=$(ECO2_METAL_ROOT)/tests/cases/eco2_hold_uncertainty.tcl run RUN_SCRIPT=$(ECO2_METAL_DIR)/check.tcl \
	  RUN_LOG_NAME_STEM=6_eco2_5_check_hold
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh 'layer M4 changed' \
	  python3 $(ECO2_METAL_DIR)/masks.py $(ECO2_METAL_START)/6_final.gds $(ECO2_METAL_RESULTS)/6_final.gds \
	  --allowed 'M1 V1 M2 V2 M3 V3'
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh '1 end points differ from the new netlist' \
	  python3 $(ECO2_METAL_DIR)/map.py $(ECO2_METAL_MAP_ARGS) --database $(ECO2_METAL_START)/6_final.v \
	  --work $(ECO2_METAL_TEST)/verify --verify
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh 'has a wire on M4' \
	  python3 $(ECO2_METAL_DIR)/splice.py --patched $(ECO2_METAL_RESULTS)/6_eco2_1_patch.def \
	  --routed $(ECO2_METAL_RESULTS)/6_eco2_2_route.def --nets $(ECO2_METAL_RESULTS)/6_eco2_1_patch.nets \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --layers 'M1 V1 M2 V2 M3 V3' \
	  --out $(ECO2_METAL_TEST)/splice.def

# Views of ECO 2's top for the chip, one corner a session, over the grade
# tile's views, from the grade's view constraints
ECO2_METAL_VIEWS := $(ECO2_METAL_BUILD)/views
ECO2_METAL_VIEWS_FILES := $(ECO2_METAL_VIEWS)/efpga_fabric.lef \
  $(foreach corner,$(FABRIC_CORNERS),$(ECO2_METAL_VIEWS)/efpga_fabric_$(corner).lib $(ECO2_METAL_VIEWS)/efpga_fabric_$(corner).spef)

.PHONY: eco2-views

eco2-views: $(ECO2_METAL_VIEWS_FILES)

$(ECO2_METAL_STAMPS)/view-constraints: $(ECO2_METAL_ROOT)/constraints/fabric_983_func.sdc FORCE
	$(call stamp)

$(ECO2_METAL_VIEWS)/efpga_fabric_views.sdc: $(ECO2_METAL_STAMPS)/view-constraints
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate $(ECO2_METAL_ROOT)/constraints/fabric_983_func.sdc > $@

$(addprefix $(ECO2_METAL_STAMPS)/views-,$(FABRIC_CORNERS)): $(ECO2_METAL_STAMPS)/views-%: $(ECO2_METAL_RESULTS)/6_final.odb \
  $(ECO2_METAL_VIEWS)/efpga_fabric_views.sdc $(ECO2_METAL_TILE)/views/efpga_tile_%.lib $(FABRIC_SCRIPTS)/views.tcl FORCE
	$(call stamp,$(FABRIC_PNR_VERSION) $(FABRIC_PNR))

define eco2_views
	VIEWS_CORNER=$(1) VIEWS_DB=$(ECO2_METAL_RESULTS)/6_final.odb VIEWS_SDC=$(ECO2_METAL_VIEWS)/efpga_fabric_views.sdc \
	  VIEWS_DIR=$(ECO2_METAL_VIEWS) VIEWS_TILE=$(abspath $(ECO2_METAL_TILE))/views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FABRIC_PNR) -no_init -threads 8 $(FABRIC_SCRIPTS)/views.tcl > $(ECO2_METAL_VIEWS)/$(1).log 2>&1 \
	  || { tail -n 20 $(ECO2_METAL_VIEWS)/$(1).log; exit 1; }
	grep '^Fabric views:' $(ECO2_METAL_VIEWS)/$(1).log
endef

$(ECO2_METAL_VIEWS)/efpga_fabric_slow.lib $(ECO2_METAL_VIEWS)/efpga_fabric_slow.spef $(ECO2_METAL_VIEWS)/efpga_fabric.lef &: \
  $(ECO2_METAL_STAMPS)/views-slow
	$(call eco2_views,slow)

$(ECO2_METAL_VIEWS)/efpga_fabric_%.lib $(ECO2_METAL_VIEWS)/efpga_fabric_%.spef &: $(ECO2_METAL_STAMPS)/views-%
	$(call eco2_views,$*)

# Fail on any cell that the layout may not use in ECO 2's top
.PHONY: check-barred-eco2
check-barred-eco2: $(ECO2_METAL_RESULTS)/6_final.v
	$(ECO2_METAL_ROOT)/scripts/check_barred.sh $< '$(FABRIC_DONT_USE)' '$(BARRED_KEPT)'

# The guard must stop on a small layout with one filler or one cell moved
# by a site. CI runs this, as it has no routed top.
ECO2_GUARD_CASES := tests/cases/eco2_guard

.PHONY: test-eco2-guard-small
test-eco2-guard-small:
	python3 $(ECO2_METAL_DIR)/guard.py $(ECO2_GUARD_CASES)/start.def $(ECO2_GUARD_CASES)/start.def \
	  --nets $(ECO2_GUARD_CASES)/nets.txt
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh '1 fill cells changed' \
	  python3 $(ECO2_METAL_DIR)/guard.py $(ECO2_GUARD_CASES)/start.def $(ECO2_GUARD_CASES)/filler_moved.def \
	  --nets $(ECO2_GUARD_CASES)/nets.txt
	$(ECO2_METAL_ROOT)/scripts/expect_failure.sh 'spare00_ao21_0' \
	  python3 $(ECO2_METAL_DIR)/guard.py $(ECO2_GUARD_CASES)/start.def $(ECO2_GUARD_CASES)/cell_moved.def \
	  --nets $(ECO2_GUARD_CASES)/nets.txt
