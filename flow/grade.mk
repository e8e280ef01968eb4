# Speed grade 983.04 MHz: the tile's stages, on the release's rules

# Synthesis maps the tile against the release's constraints. At the grade's
# period it gave 458 more cells and 33 um2 more area, which left the routed
# tile above the 58% ceiling of its frozen outline, while layout closes the
# grade from the release's target (runs/tile-983.rst).
TILE_983_VARS := TILE=build/tile983 TILE_SDC=constraints/tile_983_func.sdc TILE_CONFIG=flow/tile/config_983.mk \
  TILE_SIGNOFF=signoff/tile_983.toml TILE_SYNTH_SDC=constraints/tile_func.sdc

.PHONY: synth-tile-983 place-tile-983 detail-place-tile-983 cts-tile-983 global-route-tile-983 \
  routed-tile-983 views-tile-983 check-floorplan-tile-983 check-barred-tile-983 equiv-tile-983 \
  early-signoff-tile-983 picture-tile-983 picture-routed-tile-983 path-classes-tile-983 \
  check-placed-tile-983

synth-tile-983 place-tile-983 detail-place-tile-983 cts-tile-983 global-route-tile-983 routed-tile-983 \
  views-tile-983 check-floorplan-tile-983 check-barred-tile-983 equiv-tile-983 picture-tile-983 \
  picture-routed-tile-983 path-classes-tile-983 early-signoff-tile-983 check-placed-tile-983:
	$(MAKE) --no-print-directory $(@:-983=) $(TILE_983_VARS)

# Probe of the routed recovery on the grade's routed tile: one margin, with
# the incremental route as given. It writes nothing
# but its log (runs/tile-983.rst).
PROBE_MARGIN ?= 26
PROBE_INCREMENTAL ?= 1
PROBE_ARGS ?=

.PHONY: recovery-probe-tile-983
recovery-probe-tile-983:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config_983.mk $(ORFS_TOOL_VARS) \
	  DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=scripts/recovery_probe.tcl RUN_LOG_NAME_STEM=recovery_probe \
	  PROBE_MARGIN=$(PROBE_MARGIN) PROBE_INCREMENTAL=$(PROBE_INCREMENTAL) PROBE_ARGS='$(PROBE_ARGS)' \
	  | grep -E '^ +(3f|final) |recovery probe:'
