# Speed grade 983.04 MHz: the tile's stages, on the release's rules

TILE_983_VARS := TILE=build/tile983 TILE_SDC=constraints/tile_983_func.sdc TILE_CONFIG=flow/tile/config_983.mk

.PHONY: synth-tile-983 place-tile-983 detail-place-tile-983 cts-tile-983 global-route-tile-983 \
  routed-tile-983 views-tile-983 check-floorplan-tile-983 check-barred-tile-983 equiv-tile-983 \
  early-signoff-tile-983 picture-tile-983 picture-routed-tile-983

synth-tile-983 place-tile-983 detail-place-tile-983 cts-tile-983 global-route-tile-983 routed-tile-983 \
  views-tile-983 check-floorplan-tile-983 check-barred-tile-983 equiv-tile-983 picture-tile-983 \
  picture-routed-tile-983:
	$(MAKE) --no-print-directory $(@:-983=) $(TILE_983_VARS)
