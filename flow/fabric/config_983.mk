# Fabric top level at 983.04 MHz

# The grade's top takes the release's settings and changes only what the
# lines below give. Its build folder, tile views and functional constraints
# come from make's command line, as for the release.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints
export SHIFT_SDC_FILE = $(FABRIC_ROOT)/constraints/fabric_983_shift.sdc

# Pins where the top of release 1.4 has them, ahead of the pin placer,
# which leaves placed pins where they are (flow/fabric/grade.mk)
export PRE_IO_PLACEMENT_TCL = $(FABRIC_BUILD)/slot_pins.tcl

# After the release's steps at global placement, a buffer beside each
# tile's test_mode pin drives that pin alone, within the slew limit of the
# tile's view (flow/fabric/test_mode_buffers.tcl)
export POST_GLOBAL_PLACE_TCL = $(FABRIC_DIR)/global_placed_983.tcl

# Power grid: M7 pairs at a 54th of the tile column pitch (2.056 um at
# W = 80). At 9.44 mW a tile this took the worst tile's clock node from
# 7.25 to 6.45 mV, under the top's 6.65 mV (runs/fabric-983.rst).
export FABRIC_M7_DIVISION = 54

# Repair to 25 ps of setup, where the release asks 5. At the release's
# margin the grade routed at +28.7 ps, under the 35 ps that the threshold
# recovery keeps, so no SLVT cell went back to LVT and 24.6% of the cells
# stayed SLVT. At 25 ps it routes at +46.1 ps and ends at 3.7%.
export SETUP_SLACK_MARGIN = 25

# Spare cells: clusters within 30 um of every cell site outside the tiles,
# made after the first global placement and ahead of the scan stitch, which
# takes in their flops (doc/floorplan.rst). The spine's clusters between and
# beyond the sequencers (10 to 14) and those of the edge bands and channels
# (23 to 38) hold no flop. The script counts the clusters from the placement
# and prints its count beside these, which the spare-cell check holds it to.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FABRIC_ROOT)/flow/spares/fabric_place_hook.tcl
export SPARE_BOUND    = 30
export SPARE_CLUSTERS = 39
export SPARE_MIX      = nand2 2 nor2 2 inv 2 aoi22 1 oai21 1 ao21 1 xor2 1 buf 1 flop 1 tielo 1 tiehi 1
export SPARE_NO_FLOP  = 10 11 12 13 14 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38
