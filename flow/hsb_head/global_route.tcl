# LAYER ADJUSTMENTS
# The beat and row pins take every second TopMetal1 track on the north edge, so that layer
# keeps all its tracks: with a third held back, about 80 of their nets found no way south
# and overflowed Metal5 above the north SRAMs. Metal2 and Metal3 are held back more than the
# upper layers, which moves wires off the crowded lower layers and shortens detailed routing.
# Metal5 keeps all its tracks too. Over the north SRAMs it is the only horizontal layer, and
# there the beat pins' nets turn west to the gap between the SRAMs: with 15% held back, a
# gcell at the mask SRAM's west edge had room for 2 wires and the reroute after the antenna
# repair stopped on it (GRT-0232, head-power-4). With all tracks the global route took 2
# extra rounds, against 34 and that stop.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
