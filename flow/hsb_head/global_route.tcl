# LAYER ADJUSTMENTS
# The beat and row pins take every second TopMetal1 track on the north edge, so that layer
# keeps all its tracks: with a third held back, about 80 of their nets found no way south
# and overflowed Metal5 above the north SRAMs. Metal2 and Metal3 are held back more than the
# upper layers, which moves wires off the crowded lower layers and shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
