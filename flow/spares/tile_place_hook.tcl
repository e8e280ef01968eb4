# Tile spare cells and scan chains

# Place once without timing where the flow has left the cells unplaced, as
# in the stitch, so that the spare clusters can find the logic they stand by
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Add the spare clusters ahead of the stitch, so that the spare flops join the chains
source flow/spares/tile_spares.tcl
source flow/scan/stitch.tcl
