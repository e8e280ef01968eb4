# Fabric at 983.04 MHz timed flat, both modes

# Read after the mode's own constraints and the tile's inner exceptions,
# when the tiles are timed from their netlists. Times in ps.

# Crossings: region identifiers to their copies
# The mode's constraints split the one-period bound into a tile half and a
# top half at the tile's pin. Timed flat, the whole path from the live plane
# to the copy is seen at once, so it gets the whole grade period.
set_max_delay 1017.0 -ignore_clock_latency -from [get_pins {u_tile_*/u_live_plane.*bit_q*/CLK}] -through [get_pins {u_tile_*/region_id[*]}] -to [get_pins {u_region_id_*.copy_q*/D}]
