source [file join [file dirname [info script]] partition_diodes.tcl]

# LAYER ADJUSTMENTS
# The top keeps a fifth of the tracks back on every layer. The partition's
# split (0.65 on Metal2, 0.5 on Metal3, 0.15 above) suits a dense block, but the top's
# overflow lies over the partitions and at the rasterizer corner, where few layers are free,
# and there it raised the overflow after 30 rounds from 633 to 1,644. Leaving TopMetal2
# whole gained nothing (653), because its overflow lies in gcell rows that the straps close.
# On the smaller die of release 1.1 a third left 144 overflow after 30 rounds, in head 0's
# FIFO column in the west margin, the south band and the channel beside head 2's clock
# pin; with a fifth held back the route converged in 19 rounds.
set_global_routing_layer_adjustment Metal2-TopMetal2 0.2
set_routing_layers -signal Metal2-TopMetal2
