source [file join [file dirname [info script]] hsb_head_base.sdc]

# TEST PINS
# Functional mode holds scan and test low.
set_case_analysis 0 [get_ports {scan_en test_mode}]
