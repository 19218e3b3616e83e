source $::env(COMMON_FLOW)/checks.tcl
source $::env(COMMON_FLOW)/ties.tcl

global_connect
check_legal_placement
check_supply_pins
check_grid
check_constraints
report_tie_reach
