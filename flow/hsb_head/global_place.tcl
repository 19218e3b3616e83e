source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/checks.tcl
source $::env(COMMON_FLOW)/ties.tcl

scan_stitch
share_ties
source $::env(HEAD_FLOW)/pin_buffers.tcl
estimate_parasitics -placement
check_constraints
