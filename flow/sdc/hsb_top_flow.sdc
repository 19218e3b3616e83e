source $::env(HSB_SDC_DIR)/hsb_top_base.sdc

# TEST PINS
# Scan enable and test mode stay free here, so that placement and repair see the shift
# paths at the core period. Sign-off holds them by mode.
set_input_delay {*}$core -max 4.35 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# Both pins are constants in each sign-off mode, 0 in func and 1 in shift, and at the top
# they fan out across the whole die to every scan flop and clock gate. Timed at the core
# period their wires alone miss by 5 ns, and repair would then work on paths that no mode
# has, so they get the 40 ns of the shift clock instead.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
