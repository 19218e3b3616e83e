source $::env(COMMON_FLOW)/checks.tcl
source $::env(HEAD_FLOW)/pins.tcl

check_supply_pins
