# Tile layout settings at 983.04 MHz
# The grade's tile takes the release's settings and changes only what the
# lines below give.
include flow/tile/config.mk

# Design
export WORK_HOME           = build/tile983
export SYNTH_NETLIST_FILES = build/tile983/synth/efpga_tile.v
export SDC_FILE            = constraints/tile_983_func.sdc
export FUNC_SDC_FILE       = constraints/tile_983_func.sdc

# Floorplan: the release's outline, which chip integration has placed
export TILE_DIE_SIZE = 101.142 63.180

# Power grid: M5 straps 2.5 um apart, not 4.5 um. At the grade's virus
# power the rails between the via stacks under the M5 straps took the
# tile's worst windows above half its drop limit at 4.0 um and 3.5 um, and
# at 3.0 um once placement no longer spreads the switch network's band.
export TILE_M5_PITCH = 2.5

# Placement by density and timing alone. The placer's routability check
# swelled the cells in about half of the layouts, more often with the
# denser straps, and each swelling cost about 0.27 points of the core
# (runs/tile-983-grid.rst).
export GPL_ROUTABILITY_DRIVEN = 0

# Repair: no setup margin ahead of the routed ECO, and hold 5 ps in hand
# where the release keeps 6. The grade's top reads hold inside the tile
# better than the tile alone.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5

# Routed ECO: give back size and threshold at the highest margin that the
# recovery keeps. It sizes most of its cells in one last step, which lands
# a little below its margin and is taken back whole when it does, so the
# margins are tried from 30 ps down. The nets routed again then take most
# of what is left, and a second sizing on the routed wires wins back 15 ps.
export ECO_RECOVER_SETUP = 30 28 26 24 22 20 19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 4 3
export ECO_SETUP_LEAST   = 15

# Repair hold again after the recovery where less than ECO_HOLD_LEAST is
# left. With the spare cells the recovery and its new wires took the scan
# paths of the shadow plane from +4.8 to +1.2 ps.
export ECO_HOLD_AGAIN = 1

# Spare cells: eight clusters in a 4 x 2 grid over the core, so that every
# cell of the core stands within 20 um of one (doc/floorplan.rst). They are
# added after the first global placement, ahead of the scan stitch.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spares/tile_place_hook.tcl
export SPARE_GRID     = 4 2
export SPARE_CLUSTERS = 8
export SPARE_BOUND    = 20
export SPARE_MIX      = nand2 2 nor2 2 inv 2 aoi22 1 oai21 1 ao21 1 xor2 1 buf 1 flop 1 tielo 1 tiehi 1
