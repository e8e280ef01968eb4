# Tile layout settings at 983.04 MHz
# The grade's tile takes the release's settings and changes only what the
# lines below give.
include flow/tile/config.mk

# Design
export WORK_HOME           = build/tile983
export SYNTH_NETLIST_FILES = build/tile983/synth/efpga_tile.v
export SDC_FILE            = constraints/tile_983_func.sdc
export FUNC_SDC_FILE       = constraints/tile_983_func.sdc
