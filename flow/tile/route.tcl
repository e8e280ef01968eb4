# Tile global route settings

# Keep a fifth of the horizontal M4 and M6 tracks and a quarter of the rest
# for the detailed router. The stock quarter on M4 and M6 left the band of
# channel wires across the middle one track over, where the switch network
# drives the channel wires to all four columns.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
