# A third of the tracks is held back on every layer. With the site-grid tracks this took
# IHP routing to a third of the time of the platform's settings.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
