source $::env(COMMON_FLOW)/checks.tcl

global_connect
check_legal_placement
check_supply_pins
check_grid
check_constraints
