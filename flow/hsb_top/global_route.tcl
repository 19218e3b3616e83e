source [file join [file dirname [info script]] partition_diodes.tcl]

# LAYER ADJUSTMENTS
# The top keeps a third of the tracks back on every layer, as at floorplan. The partition's
# split (0.65 on Metal2, 0.5 on Metal3, 0.15 above) suits a dense block, but the top's
# overflow lies over the partitions and at the rasterizer corner, where few layers are free,
# and there it raised the overflow after 30 rounds from 633 to 1,644. Leaving TopMetal2
# whole gained nothing (653), because its overflow lies in gcell rows that the straps close.
set_global_routing_layer_adjustment Metal2-TopMetal2 0.3
set_routing_layers -signal Metal2-TopMetal2
