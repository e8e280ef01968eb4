# Tile global route settings

# Keep 12% of the horizontal M4 tracks, a fifth of M6 and a quarter of the
# rest for the detailed router. The band of channel wires across the middle,
# where the switch network drives the channel wires to all four columns, is
# short of M4 tracks: the stock quarter left it one track over, a fifth did
# too once the scan chains followed the clock tree, and 15% did once the M5
# straps stood closer. The detailed router has left no violation there.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
