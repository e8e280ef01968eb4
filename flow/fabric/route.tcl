# Top global route settings

# Keep a fifth of the horizontal M2 tracks and a quarter of the rest for
# the detailed router. With the stock quarter on M2, one gcell edge of the
# spine beside the identifier copies of region 5 stayed one track over,
# among the repeaters of the frame bus.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
