# Tile layout settings
# Paths count from the repository's root, where make runs.

# Design
export PLATFORM    = asap7
export DESIGN_NAME = efpga_tile
export WORK_HOME   = build/tile

# Synthesis runs before the flow, which takes its netlist. The scan swap
# reads the constraints again under a name of its own, as the flow drops
# SDC_FILE after synthesis.
export SYNTH_NETLIST_FILES = build/tile/synth/efpga_tile.v
export SDC_FILE            = constraints/tile_func.sdc
export FUNC_SDC_FILE       = constraints/tile_func.sdc
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Runs
export NUM_CORES = 8
export OR_SEED   = 1

# Floorplan
export PRE_FLOORPLAN_TCL  = flow/tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan/swap.tcl
export PDN_TCL            = flow/tile/pdn.tcl
export POST_PDN_TCL       = flow/tile/pins.tcl

# Signals route on M2 to M6 over the cells' own M1; the top routes above M6
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# Placement, at a density a little above the cells' 56%, so that repair and
# the clock tree still find room beside them
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = flow/tile/guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/scan/enable_tree.tcl
export PLACE_DENSITY                 = 0.62

# Clock tree, built from the clock pins at the south edge's centre. Skew is
# bounded so that the registers on port paths stay near the mean arrival
# that the port budgets count from. At 25 ps over the 4.5 um M5 straps the
# tree builder made 40% more buffers and a tree 30 ps longer, and 30 ps
# keeps the port registers well inside their 58 ps.
export PRE_CTS_TCL            = flow/tile/clock_wires.tcl
export CTS_ARGS               = -max_skew 30 -max_slew 45
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/tile/cts.tcl

# Repair at both corners. Hold keeps 6 ps in hand, as the top's flat timing
# reads hold inside the tile 4 to 6 ps worse than the tile alone. The setup
# margin reaches the repair at the floorplan too, which then upsizes the
# cells of the link output paths.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 6

# Global route layer adjustments
export PRE_GLOBAL_ROUTE_TCL = flow/tile/route.tcl

# Routed ECO. It gives back size and threshold where setup on the extracted
# wires keeps 35 ps in hand: the nets that it routes again took about 15 ps
# of that, and sign-off has read setup about 12 ps better than this stage.
# It repairs where setup misses, or where hold keeps less than 4 ps in hand,
# the least that the top's flat timing needs.
export ECO_RECOVER_SETUP = 35
export ECO_HOLD_LEAST    = 4
