# Fabric top level

export PLATFORM = asap7
export DESIGN_NAME = efpga_fabric
export DESIGN_NICKNAME = fabric

export FABRIC_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FABRIC_ROOT := $(abspath $(FABRIC_DIR)/../..)
FABRIC_BUILD ?= $(FABRIC_ROOT)/build/fabric

# Run
export NUM_CORES = 8
export OR_SEED = 7
export WORK_HOME = $(FABRIC_BUILD)/orfs

# Synthesis, done ahead of the flow with the tile as a black box
export SYNTH_NETLIST_FILES = $(FABRIC_BUILD)/synth/efpga_fabric.v
export SDC_FILE = $(FABRIC_ROOT)/constraints/fabric_func.sdc
# The flow drops SDC_FILE after synthesis, so the scan swap and the clock
# tree read the constraints again under these names
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(FABRIC_ROOT)/constraints/fabric_shift.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# Tile views
FABRIC_TILE_VIEWS ?= $(FABRIC_BUILD)/tile
export ADDITIONAL_LEFS = $(FABRIC_TILE_VIEWS)/efpga_tile.lef
export ADDITIONAL_LIBS = $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FABRIC_TILE_VIEWS)/efpga_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FABRIC_TILE_VIEWS)/efpga_tile_fast.lib

# Floorplan, with the top's own flops swapped to scan flops
export PRE_FLOORPLAN_TCL = $(FABRIC_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FABRIC_ROOT)/flow/scan/fabric_swap.tcl
export IO_CONSTRAINTS = $(FABRIC_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FABRIC_DIR)/tiles.tcl
# Keep cells 1 um off the tiles by cutting the rows there. The macro
# placer's own halo is off, because it also fills the east end of the spine
# with soft blockages that leave the sequencers there no room.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(FABRIC_DIR)/regions.tcl
export PDN_TCL = $(FABRIC_DIR)/pdn.tcl
export POST_PDN_TCL = $(FABRIC_DIR)/bumps.tcl
export FABRIC_BUMPS ?= $(FABRIC_BUILD)/bumps.toml

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(FABRIC_DIR)/resized.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FABRIC_ROOT)/flow/scan/fabric_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FABRIC_DIR)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FABRIC_DIR)/placed.tcl

# Clock trees, from the clock pins on the west edge. The tree builder takes
# the tiles' own trees from their views and balances the top's registers to
# the tiles' registers behind them. No slew aim is given, as one of 45 ps left
# 130 ps of skew on fabric_clk, while the libraries' own aim keeps the leaves
# near 35 ps. Non-default rules stop at the upper half of the levels, since
# the tiles' clock pins stand at the spine's edges, where the rules' wider
# spacing overflowed global routing.
export PRE_CTS_TCL = $(FABRIC_DIR)/clock_wires.tcl
export CTS_ARGS = -max_skew 30 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FABRIC_DIR)/cts.tcl

# Global route with a fifth of the M2 tracks kept free
export PRE_GLOBAL_ROUTE_TCL = $(FABRIC_DIR)/route.tcl

# Repair at both corners, with hold margin for the tiles' final views and
# for the flat timing, which counts the port budgets from the mean clock
# arrival of all registers, the tiles' among them. That mean came 11 ps
# before the top's own over the tile with the routed ECO, and its input
# ports then kept only -0.9 ps of hold at a margin of 10 ps.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 18

# Final report and layout. The tile's layout is merged into the GDS once it
# is routed, and until then its cells are left empty.
export PRE_FINAL_REPORT_TCL = $(FABRIC_DIR)/final.tcl
FABRIC_TILE_GDS ?= $(FABRIC_ROOT)/build/tile/results/asap7/efpga_tile/base/6_final.gds
ifneq ($(wildcard $(FABRIC_TILE_GDS)),)
export ADDITIONAL_GDS = $(FABRIC_TILE_GDS)
else
export GDS_ALLOW_EMPTY = efpga_tile
endif
