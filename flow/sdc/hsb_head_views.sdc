# The views keep every test arc, as the flow does, so that the top can time both modes.
set clock_drivers 0
source [file join [file dirname [info script]] hsb_head_flow.sdc]

# CLOCK EDGE
# The top's H-tree brings a slow edge to the clock pin. With an ideal edge the views put the
# partition's flops 0.053 ns earlier than flat timing did at the slow corner (release-1), so
# they are taken with the edge that the H-tree must deliver at each partition pin, which is
# a budget of the top's clock stage.
set_input_transition [dict get {slow 0.11 typ 0.07 fast 0.05} $corner] [get_ports clk]
