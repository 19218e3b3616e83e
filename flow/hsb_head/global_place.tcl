source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/checks.tcl

scan_stitch
estimate_parasitics -placement
check_constraints
