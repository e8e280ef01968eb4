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

# Floorplan
export PRE_FLOORPLAN_TCL = $(FABRIC_DIR)/outline.tcl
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
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FABRIC_DIR)/placed.tcl
