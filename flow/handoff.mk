# Hand-off of both levels

.PHONY: handoff handoff-copy check-virus-loader test-virus-loader

HANDOFF ?= build/handoff
HANDOFF_IR_FABRIC ?= build/signoff/fabric-eco1
HANDOFF_983_TILE_RESULTS := build/tile983/results/asap7/efpga_tile/base
HANDOFF_TEST := build/handoff_test
HANDOFF_WIDTH := $(shell sed -n 's/^`define EFPGA_CHANNEL_WIDTH \([0-9][0-9]*\)$$/\1/p' rtl/efpga_pkg.sv)
VIRUS_LOADER := tests/cases/w$(HANDOFF_WIDTH)/workload.loader.txt

# Lay out both levels where they are out of date, apply ECO 1 to the top,
# lay out the 983.04 MHz grade, apply ECO 2 to its top, then copy. Each top
# is laid out in a make of its own, which finds the routed tile's views that
# the one before wrote. The tops handed off are ECO 1's for release 1.4 and
# ECO 2's for the grade.
handoff:
	$(MAKE) --no-print-directory routed-tile check-barred-tile
	$(MAKE) --no-print-directory fabric-views check-barred-fabric
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory eco1 eco1-views check-barred-eco1
	$(MAKE) --no-print-directory routed-tile-983 check-barred-tile-983
	$(MAKE) --no-print-directory fabric-983 fabric-983-views check-barred-fabric-983
	$(MAKE) --no-print-directory eco2-sources
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2 eco2-views check-barred-eco2
	$(MAKE) --no-print-directory handoff-copy

# Files of one level: routed database and DEF, GDS, netlist, abstract,
# Liberty and SPEF at every corner, and the constraints of both modes. The
# grade's files keep the release's names, one folder down.
HANDOFF_GRADE := $(HANDOFF)/grade983

handoff_files = $(addprefix $(3)/$(1)/efpga_$(1),.odb .def .gds .v .lef \
  $(foreach corner,$(2),_$(corner).lib _$(corner).spef)) $(3)/$(1)/$(1)_func.sdc $(3)/$(1)/$(1)_shift.sdc

handoff_set = $(call handoff_files,tile,$(TILE_CORNERS),$(1)) $(call handoff_files,fabric,$(FABRIC_CORNERS),$(1)) \
  $(1)/fabric/efpga_fabric_virus.txt \
  $(addprefix $(1)/ir/,tile_VDD.png tile_VSS.png fabric_VDD.png fabric_VSS.png hot_spots.txt figures.txt)

HANDOFF_FILES = $(call handoff_set,$(HANDOFF)) $(call handoff_set,$(HANDOFF_GRADE)) $(HANDOFF_GRADE)/spare_cells.txt

define handoff_level
	cp $(2)/6_final.odb $(5)/$(1)/efpga_$(1).odb
	cp $(2)/6_final.def $(5)/$(1)/efpga_$(1).def
	cp $(2)/6_final.gds $(5)/$(1)/efpga_$(1).gds
	cp $(2)/6_final.v $(5)/$(1)/efpga_$(1).v
	cp $(3)/efpga_$(1).lef $(foreach corner,$(4),$(3)/efpga_$(1)_$(corner).lib $(3)/efpga_$(1)_$(corner).spef) \
	  $(5)/$(1)/
	cp constraints/$(1)$(6)_func.sdc $(5)/$(1)/$(1)_func.sdc
	cp constraints/$(1)$(6)_shift.sdc $(5)/$(1)/$(1)_shift.sdc
endef

# One line a rail from a sign-off run's report: its drop, the worst node and
# the power. A rail whose text does not parse stops the hand-off.
HANDOFF_RAILS_JQ = def need(value; what): if value == null then error("\($$run)/report.json has no \(what)") \
  else value end; \
  need(.checks.power.figures.power_mw.value; "power figure") as $$power \
  | [need(.checks.ir.items; "ir check")[] | select(.name | startswith("drop/"))] as $$rails \
  | if ($$rails | length) == 0 then error("\($$run): the ir check names no rail") else $$rails[] end \
  | (first(.text | capture("^(?<pct>[0-9.]+) % \\(at most (?<limit>[0-9.]+)\\), (?<mv>[0-9.]+) mV at (?<where>.+)$$")) \
     // error("\($$run): cannot read the drop \(.text)")) as $$drop \
  | [$$level, .name[5:], $$drop.mv, $$drop.pct, $$drop.limit, ($$power * 1000 | round / 1000), .status, $$drop.where] | @tsv

# Maps and figures of one set: its folder, the tile's and the top's
# sign-off runs, and the layouts that they must have read
define handoff_ir
	$(call ir_report,maps,$(2),$(3)) --liberty $(IR_LIBERTY) --out $(1)/ir
	@echo "handoff: figures of the maps in $(1)/ir/figures.txt"
	@printf '%s\n\n' "Static IR drop at the power-virus load, from the sign-off runs below" > $(1)/ir/figures.txt
	@{ printf '%s\t' level rail 'drop mV' 'drop %' 'limit %' 'power mW' 'ir check'; echo 'worst node'; \
	  $(call handoff_rails,tile,$(2)); $(call handoff_rails,fabric,$(3)); } \
	  | column -t -s $$'\t' >> $(1)/ir/figures.txt
	@{ echo; echo "The power is that of the whole level. The top counts each tile at the power of the tile's own run."; \
	  echo "The maps are tile_VDD.png, tile_VSS.png, fabric_VDD.png and fabric_VSS.png, and hot_spots.txt lists their worst nodes."; \
	  echo; \
	  $(call handoff_run,tile,$(2),$(4)/6_final.def); \
	  $(call handoff_run,fabric,$(3),$(5)/6_final.def); } >> $(1)/ir/figures.txt
	cat $(1)/ir/figures.txt
endef

# The run behind the figures: its verdict, workload and the layout it read,
# which for the ECO's top is not its frozen start
HANDOFF_RUN_JQ = def need(value; what): if value == null then error("\($$run)/report.json has no \(what)") \
  else value end; \
  "\($$level): \($$run), sign-off \(need(.version; "version")), verdict \(need(.verdict; "verdict"))", \
  "  power \(need(.checks.power.items | map(select(.name == "total")) | first; "power total").text)", \
  (need(.checks.power.notes; "power notes")[] | "  \(.)"), \
  (need(.checks.ir.notes; "ir notes")[] | "  \(.)"), \
  (need(.inputs | to_entries | map(select(.key | endswith($$layout))) | first; "layout \($$layout)") \
   | "  layout \(.key), sha256 \(.value)")

handoff_rails = jq -r --arg level $(1) --arg run $(2) '$(HANDOFF_RAILS_JQ)' $(2)/report.json
handoff_run = jq -r --arg level $(1) --arg run $(2) --arg layout $(3) '$(HANDOFF_RUN_JQ)' $(2)/report.json

# Copy what the build holds now, so run it on its own only once the views
# are current
handoff-copy: check-virus-loader
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tile $(HANDOFF)/fabric $(HANDOFF)/ir
	mkdir -p $(HANDOFF_GRADE)/tile $(HANDOFF_GRADE)/fabric $(HANDOFF_GRADE)/ir

# Copy the layouts and views
	$(call handoff_level,tile,$(TILE_RESULTS),$(TILE_VIEWS),$(TILE_CORNERS),$(HANDOFF),)
	$(call handoff_level,fabric,$(ECO1_RESULTS),$(ECO1_VIEWS),$(FABRIC_CORNERS),$(HANDOFF),)
	cp $(VIRUS_LOADER) $(HANDOFF)/fabric/efpga_fabric_virus.txt
	$(call handoff_level,tile,$(HANDOFF_983_TILE_RESULTS),build/tile983/views,$(TILE_CORNERS),$(HANDOFF_GRADE),_983)
	$(call handoff_level,fabric,$(ECO2_METAL_RESULTS),$(ECO2_METAL_VIEWS),$(FABRIC_CORNERS),$(HANDOFF_GRADE),_983)
	python3 scripts/spare_map.py --level tile $(HANDOFF_983_TILE_RESULTS)/6_final.def \
	  --level top $(ECO2_METAL_RESULTS)/6_final.def --out $(HANDOFF_GRADE)/spare_cells.txt
	cp $(VIRUS_LOADER) $(HANDOFF_GRADE)/fabric/efpga_fabric_virus.txt

# Draw the drop maps at the virus load, which fails if either sign-off run
# read another layout than the one copied above
	$(call handoff_ir,$(HANDOFF),$(IR_TILE_OUT),$(HANDOFF_IR_FABRIC),$(TILE_RESULTS),$(ECO1_RESULTS))
	$(call handoff_ir,$(HANDOFF_GRADE),build/signoff/tile-983,build/signoff/fabric-983-eco2,$(HANDOFF_983_TILE_RESULTS),$(ECO2_METAL_RESULTS))

# Fail on any file that is missing or empty, then write the manifest
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL  $$file is missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS
	@echo "Hand-off in $(HANDOFF):"
	@cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) SHA256SUMS; do \
	  printf '  %-44s %10s bytes\n' $$file $$(stat -c %s $$file); done

# The power virus as a loader sends it must be what the bench sends in its
# workload run
check-virus-loader:
	@test -n "$(HANDOFF_WIDTH)" || { echo "check-virus-loader: FAIL  no channel width in rtl/efpga_pkg.sv"; exit 1; }
	python3 model/generate.py --check-loader $(VIRUS_LOADER) --width $(HANDOFF_WIDTH)

# The check must fail on a loader file with one frame changed
VIRUS_LOADER_CHANGED := $(HANDOFF_TEST)/virus_changed/workload.loader.txt

test-virus-loader:
	mkdir -p $(dir $(VIRUS_LOADER_CHANGED))
	patch -s -o - tests/cases/w80/workload.loader.txt tests/cases/virus_loader_changed.patch \
	  > $(VIRUS_LOADER_CHANGED)
	scripts/expect_failure.sh "FAIL  step 58 (line 64) is 'beat 65 a3468d1aa346ad1a" \
	  python3 model/generate.py --check-loader $(VIRUS_LOADER_CHANGED) --width 80
