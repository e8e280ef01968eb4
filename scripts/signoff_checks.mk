# Checks of the final layouts

include tools/signoff_checks.mk

CHECKS_FINAL := build/checks_final

.PHONY: flat-timing ir-maps ir-budget check-targets \
  test-flat-timing test-flat-timing-unread test-ir-maps test-ir-budget test-check-targets

# Flat timing: the top's netlist with the tile's own under all eight copies,
# each with its parasitics, in both modes at the slow and the fast corner.
# In a SPEF path, {corner} becomes SS or FF, so that sign-off's extraction
# (OUT/parasitics/{corner}.spef, with OUT/layout/final.v) can be read instead.
FLAT_TOP_NETLIST ?= $(FABRIC_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FABRIC_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
FLAT_MODES ?= func shift

FLAT_TIMING = env FLAT_TOOL='$(FLAT_TIMING_CMD)' FLAT_ALLOWED_MESSAGES='$(FLAT_TIMING_MESSAGES)' \
  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TILE_MODULE=efpga_tile \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF='$(FLAT_TILE_SPEF)' \
  FLAT_MODE_SDC='constraints/fabric_{mode}.sdc' FLAT_TILE_SDC='constraints/tile_{mode}.sdc' \
  FLAT_SDC=constraints/fabric_flat.sdc

flat-timing:
	$(FLAT_TIMING) FLAT_MODES='$(FLAT_MODES)' scripts/flat_timing.sh $(CHECKS_FINAL)/flat_timing

# The check must fail on a negative slack, and on a tile copy without parasitics
test-flat-timing: test-flat-timing-unread
	scripts/expect_failure.sh 'FAIL  setup func/slow fabric_clk' \
	  $(FLAT_TIMING) FLAT_MODES=func FLAT_EXTRA_SDC=tests/cases/flat_late_clock.sdc \
	  scripts/flat_timing.sh $(CHECKS_FINAL)/flat_timing_late_clock

test-flat-timing-unread:
	scripts/expect_failure.sh 'loaded drivers without parasitics' \
	  $(FLAT_TIMING) FLAT_MODES=func FLAT_TILE_SPEF=tests/cases/flat_tile_foreign.spef \
	  scripts/flat_timing.sh $(CHECKS_FINAL)/flat_timing_foreign_spef

# Static drop at the workload's power, from each level's sign-off run: maps
# of every supply net with their hot spots, and the sum of the levels at
# 1.25 times the power against the specification's 3% of the supply on each
# rail. Sign-off analyses the power corner, typical by default.
IR_TILE_OUT ?= build/signoff/tile
IR_FABRIC_OUT ?= build/signoff/fabric
IR_POWER_SCALE := 1.25
IR_TOTAL_PCT := 3.0
IR_LIBERTY := $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib))

ir_report = python3 scripts/ir_report.py $(1) --level tile $(2) --level fabric $(3) \
  --limits tile signoff/tile.limits.toml --limits fabric signoff/fabric.limits.toml

ir-maps:
	$(call ir_report,maps,$(IR_TILE_OUT),$(IR_FABRIC_OUT)) --liberty $(IR_LIBERTY) --out $(CHECKS_FINAL)/ir

ir-budget:
	$(call ir_report,budget,$(IR_TILE_OUT),$(IR_FABRIC_OUT)) --scale $(IR_POWER_SCALE) --total $(IR_TOTAL_PCT) \
	  --out $(CHECKS_FINAL)/ir/budget.txt

# Both must fail on a small pair of runs: a voltage file with a line that
# cannot be read, and a top whose drop leaves the sum over the limit
test-ir-maps:
	scripts/expect_failure.sh 'VSS.voltage.csv line 4 cannot be read' \
	  $(call ir_report,maps,tests/cases/ir_levels/tile,tests/cases/ir_levels/fabric) \
	  --liberty $(IR_LIBERTY) --out $(CHECKS_FINAL)/ir_test

test-ir-budget:
	scripts/expect_failure.sh 'VDD at 1.25 times the power' \
	  $(call ir_report,budget,tests/cases/ir_levels/tile,tests/cases/ir_levels/fabric) \
	  --scale $(IR_POWER_SCALE) --total $(IR_TOTAL_PCT) --out $(CHECKS_FINAL)/ir_test/budget.txt

# Hot spots of the same maps, by the thresholds that doc/floorplan.rst
# derives: grid windows above half their level's limit, and clock cells
# whose VDD drop and VSS rise together pass the level's clock figure.
# Every clock cell is found on the routed DEF's clock nets.
.PHONY: hot-spots test-hot-spots

HOT_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
HOT_FABRIC_DEF ?= $(FABRIC_RESULTS)/6_final.def
HOT_GRID_SHARE := 0.5
HOT_WINDOW_TILE := 5.4
HOT_WINDOW_FABRIC := 10
HOT_CLOCK_PCT_TILE := 1.85
HOT_CLOCK_PCT_FABRIC := 0.95
HOT_LEF := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)

HOT_SPOTS = python3 scripts/hot_spots.py --grid-share $(HOT_GRID_SHARE) --liberty $(IR_LIBERTY) \
  $(addprefix --lef ,$(HOT_LEF)) --limits tile signoff/tile.limits.toml --limits fabric signoff/fabric.limits.toml \
  --window tile $(HOT_WINDOW_TILE) --window fabric $(HOT_WINDOW_FABRIC) \
  --clock-pct tile $(HOT_CLOCK_PCT_TILE) --clock-pct fabric $(HOT_CLOCK_PCT_FABRIC)

hot-spots:
	$(HOT_SPOTS) --lef $(TILE_VIEWS)/efpga_tile.lef --level tile $(IR_TILE_OUT) $(HOT_TILE_DEF) \
	  --level fabric $(IR_FABRIC_OUT) $(HOT_FABRIC_DEF) --out $(CHECKS_FINAL)/hot_spots

# The check must fail on a small tile with a hot clock gate, on a map with
# a line that cannot be read and on a missing map, and pass on a cool one
HOT_CASES := tests/cases/hot_spots

test-hot-spots:
	scripts/expect_failure.sh 'FAIL  tile clock cell u_icg ICGx1_ASAP7_75t_L' \
	  $(HOT_SPOTS) --level tile $(HOT_CASES)/hot $(HOT_CASES)/layout.def --out $(CHECKS_FINAL)/hot_spots_test/hot
	scripts/expect_failure.sh 'VDD.voltage.csv line 4 cannot be read' \
	  $(HOT_SPOTS) --level tile $(HOT_CASES)/unreadable $(HOT_CASES)/layout.def --out $(CHECKS_FINAL)/hot_spots_test/unreadable
	scripts/expect_failure.sh 'VDD.voltage.csv is missing' \
	  $(HOT_SPOTS) --level tile $(HOT_CASES)/absent $(HOT_CASES)/layout.def --out $(CHECKS_FINAL)/hot_spots_test/absent
	$(HOT_SPOTS) --level tile $(HOT_CASES)/clean $(HOT_CASES)/layout.def --out $(CHECKS_FINAL)/hot_spots_test/clean

# Floorplan targets of the final layouts: the tile's by its floorplan check,
# the top's by its own; both run before either failure counts
TARGETS_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
TARGETS_FABRIC_DB ?= $(FABRIC_RESULTS)/6_final.odb
TARGETS_FABRIC = $(FABRIC_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl CHECK_ODB=$(abspath $(TARGETS_FABRIC_DB))

check-targets:
	mkdir -p $(CHECKS_FINAL)/targets
	@status=0; \
	for db in $(TARGETS_TILE_DB) $(TARGETS_FABRIC_DB); do \
	  if [ ! -s $$db ]; then echo "check-targets: FAIL  $$db is missing"; status=1; fi; \
	done; \
	$(TILE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=$(TARGETS_TILE_DB) \
	  RUN_LOG_NAME_STEM=check_targets_tile > $(CHECKS_FINAL)/targets/tile.log 2>&1 || status=1; \
	grep '^check_floorplan:' $(CHECKS_FINAL)/targets/tile.log || tail -n 5 $(CHECKS_FINAL)/targets/tile.log; \
	$(TARGETS_FABRIC) RUN_LOG_NAME_STEM=check_targets > $(CHECKS_FINAL)/targets/fabric.log 2>&1 || status=1; \
	grep '^check_targets:' $(CHECKS_FINAL)/targets/fabric.log || tail -n 5 $(CHECKS_FINAL)/targets/fabric.log; \
	if [ $$status -ne 0 ]; then echo "check-targets: FAIL, logs in $(CHECKS_FINAL)/targets"; exit 1; fi

# Each of the top's targets must fail on a top with one tile turned, one
# channel widened, a user pin on the west edge and more SLVT cells, and the
# layer check on a layer setting that lets signals reach M8
TARGETS_BROKEN = $(TARGETS_FABRIC) CHECK_EDIT=$(CURDIR)/tests/cases/fabric_targets_broken.tcl RUN_LOG_NAME_STEM=check_targets_bad

test-check-targets:
	scripts/expect_failure.sh 'FAIL  tile orientations' $(TARGETS_BROKEN)
	scripts/expect_failure.sh 'FAIL  channels' $(TARGETS_BROKEN)
	scripts/expect_failure.sh 'user_out[0] on west, not north' $(TARGETS_BROKEN)
	scripts/expect_failure.sh 'FAIL  SLVT' $(TARGETS_BROKEN)
	scripts/expect_failure.sh 'FAIL  signal routing on M2 to M8' $(TARGETS_FABRIC) MAX_ROUTING_LAYER=M8 \
	  RUN_LOG_NAME_STEM=check_targets_bad
