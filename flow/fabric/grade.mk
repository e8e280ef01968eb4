# Speed grade 983.04 MHz: the top

# The grade's top runs the release's fabric targets in a make of its own,
# with its build folder, settings, constraints, sources and tile. Build the
# grade's tile first, in another make call, since the fabric targets read
# the tile views when make parses them. FABRIC_983_TILE may name another
# tile folder with the same layout, such as build/tile.
FABRIC_983_TILE ?= build/tile983
FABRIC_983_BUILD ?= build/fabric983
FABRIC_983_RESULTS := $(FABRIC_983_BUILD)/orfs/results/asap7/fabric/base
FABRIC_983_REPORTS := $(FABRIC_983_BUILD)/orfs/reports/asap7/fabric/base
FABRIC_983_TILE_RESULTS := $(FABRIC_983_TILE)/results/asap7/efpga_tile/base
FABRIC_983_DESIGN := designs/fabric_983.json

# Patched sources of release 1.4, in the order that the design lists them
FABRIC_983_RTL := $(addprefix $(FABRIC_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(FABRIC_ROOT)/$(FABRIC_983_DESIGN)'))['files']))"))

FABRIC_983_VARS = FABRIC_BUILD=$(FABRIC_ROOT)/$(FABRIC_983_BUILD) \
  FABRIC_CONFIG=$(FABRIC_ROOT)/flow/fabric/config_983.mk \
  FABRIC_SDC=$(FABRIC_ROOT)/constraints/fabric_983_func.sdc \
  FABRIC_SHIFT_SDC=$(FABRIC_ROOT)/constraints/fabric_983_shift.sdc \
  FABRIC_RTL='$(FABRIC_983_RTL)' \
  FABRIC_TILE_RESULTS=$(FABRIC_ROOT)/$(FABRIC_983_TILE_RESULTS) \
  FABRIC_TILE_FINAL=$(FABRIC_ROOT)/$(FABRIC_983_TILE)/views \
  FABRIC_TILE_SDC=$(FABRIC_ROOT)/constraints/tile_983_func.sdc

FABRIC_983_TARGETS := fabric-983 fabric-983-synth fabric-983-floorplan fabric-983-place fabric-983-cts \
  fabric-983-route fabric-983-eco fabric-983-final fabric-983-bumps fabric-983-image fabric-983-routed-image \
  fabric-983-views check-barred-fabric-983

.PHONY: $(FABRIC_983_TARGETS) fabric-983-images check-bumps-fabric-983 early-signoff-fabric-983

# Run each as the release's target of the same name without the grade
$(FABRIC_983_TARGETS):
	$(MAKE) --no-print-directory $(subst -983,,$@) $(FABRIC_983_VARS)

fabric-983-images: fabric-983-image fabric-983-routed-image

# The grade keeps the release's bump map, which its sign-off reads
FABRIC_983_BUMPS_REF ?= signoff/fabric_bumps.toml

check-bumps-fabric-983: fabric-983-bumps
	diff <(sed -n '/^\[power\]/,$$p' $(FABRIC_983_BUILD)/bumps.toml) \
	  <(sed -n '/^\[power\]/,$$p' $(FABRIC_983_BUMPS_REF)) > /dev/null \
	  || { echo "check-bumps-fabric-983: FAIL  $(FABRIC_983_BUILD)/bumps.toml differs from $(FABRIC_983_BUMPS_REF)"; exit 1; }
	@echo "check-bumps-fabric-983: pass  the grade's bumps are the release's"

# Pins of the slot: the grade places every signal pin where the top of
# release 1.4 has it, before the flow places the pins, so that chip
# integration can take either grade. The stamp of the grade's placement
# counts the pin list, and the release's stamps stay as they are.
FABRIC_983_SLOT_DEF := build/fabric/orfs/results/asap7/fabric/eco1/6_final.def

ifeq ($(FABRIC_CONFIG),$(FABRIC_ROOT)/flow/fabric/config_983.mk)
$(FABRIC_STAMPS)/place: $(FABRIC_BUILD)/slot_pins.tcl \
  $(addprefix $(FABRIC_SCRIPTS)/,global_placed_983.tcl test_mode_buffers.tcl)

$(FABRIC_BUILD)/slot_pins.tcl: $(FABRIC_ROOT)/$(FABRIC_983_SLOT_DEF)
	mkdir -p $(@D)
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^PINS/ { pins = 1; next } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { name = /USE SIGNAL/ ? $$2 : ""; layer = "" } \
	  pins && name != "" && $$2 == "LAYER" { layer = $$3; if ($$5 + $$9 != 0 || $$6 + $$10 != 0) bad = name } \
	  pins && name != "" && ($$2 == "PLACED" || $$2 == "FIXED") { count++; \
	    printf "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n", \
	      name, layer, $$4 / units, $$5 / units } \
	  END { if (bad != "" || count == 0) { print "slot pins: cannot read " (bad != "" ? bad : "any pin") > "/dev/stderr"; exit 1 } \
	    print "slot pins: " count " signal pins" > "/dev/stderr" }' $< > $@.tmp
	mv $@.tmp $@
endif

# Early sign-off of the placed top's constraints and taps. Without the
# grade's routed tile, as in CI, the top is placed on stand-in views of the
# tile's placement, and sign-off takes the tile by its RTL's ports.
early-signoff-fabric-983:
	if [ ! -s $(FABRIC_983_TILE)/views/efpga_tile_slow.lib ]; then $(MAKE) --no-print-directory place-tile-983; fi
	$(MAKE) --no-print-directory fabric-983-place
	signoff run signoff/fabric_983.toml --early $(FABRIC_983_RESULTS)/3_5_place_dp.def

# The project's own checks on the grade's top and tile, as on the release's.
# Flat timing reads the grade's constraints. Its command is set here rather
# than on make's command line, because a value with options in it would
# reach the stock flow's own make calls through MAKEFLAGS and break them.
FABRIC_983_FLAT_TIMING = env FLAT_TOOL='$(FLAT_TIMING_CMD)' FLAT_ALLOWED_MESSAGES='$(FLAT_TIMING_MESSAGES)' \
  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TILE_MODULE=efpga_tile \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF='$(FLAT_TILE_SPEF)' \
  FLAT_MODE_SDC='constraints/fabric_983_{mode}.sdc' FLAT_TILE_SDC='constraints/tile_983_{mode}.sdc' \
  FLAT_SDC=constraints/fabric_983_flat.sdc

ifeq ($(FABRIC_CONFIG),$(FABRIC_ROOT)/flow/fabric/config_983.mk)
override FLAT_TIMING = $(FABRIC_983_FLAT_TIMING)
endif

# Clock hot-spot thresholds at the grade, as doc/floorplan.rst derives them
# from the grade's own insertion and setup slack
FABRIC_983_HOT_CLOCK_PCT := 1.00
TILE_983_HOT_CLOCK_PCT := 2.25

FABRIC_983_OWN_VARS = $(TILE_983_VARS) $(FABRIC_983_VARS) \
  CHECKS=$(FABRIC_983_BUILD)/checks CHECKS_FINAL=$(FABRIC_983_BUILD)/checks_final TILE_STAGE=6_final \
  SCAN_FABRIC_DB=$(FABRIC_983_RESULTS)/6_final.odb SCAN_FABRIC_REPORT=$(FABRIC_983_REPORTS)/scan_chains.txt \
  FOUR_STATE_RTL='$(FABRIC_983_RTL)' \
  FOUR_STATE_NETLISTS='$(FABRIC_983_BUILD)/synth/efpga_fabric.v $(FABRIC_983_TILE)/synth/efpga_tile.v' \
  FLAT_TOP_NETLIST=$(FABRIC_983_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FABRIC_983_RESULTS)/6_final.spef \
  TARGETS_FABRIC_DB=$(FABRIC_983_RESULTS)/6_final.odb HOT_FABRIC_DEF=$(FABRIC_983_RESULTS)/6_final.def \
  HOT_CLOCK_PCT_FABRIC=$(FABRIC_983_HOT_CLOCK_PCT) HOT_CLOCK_PCT_TILE=$(TILE_983_HOT_CLOCK_PCT) \
  IR_TILE_OUT=build/signoff/tile-983 IR_FABRIC_OUT=build/signoff/fabric-983

# Run one of them, as own-fabric-983-CHECK
own-fabric-983-%:
	$(MAKE) --no-print-directory $* $(FABRIC_983_OWN_VARS)
