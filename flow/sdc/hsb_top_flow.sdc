source $::env(HSB_SDC_DIR)/hsb_top_base.sdc

# TEST PINS
# Scan enable and test mode stay free here, so that placement and repair see the shift
# paths at the core period. Sign-off holds them by mode.
set_input_delay {*}$core -max 4.35 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
