# The views keep every test arc, as the flow does, so that the top can time both modes.
set clock_drivers 0
source [file join [file dirname [info script]] hsb_head_flow.sdc]
