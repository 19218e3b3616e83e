source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester runs both clocks at 25 MHz with no fixed phase, and every chain stays in one
# domain. Paths between the domains keep the functional bound and no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# TEST PINS
# Shift holds scan enable, test mode and both resets high.
set_case_analysis 1 [get_ports {scan_en test_mode rst_n ring_rst_n}]

# HEAD NUMBER
# The top ties head_id for each instance, so it keeps a bound of one core period in place
# of a clocked budget.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {head_id*}]
set_false_path -hold -from [get_ports {head_id*}]

# PORT BUDGETS
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {![info exists hold_corner]} {
  set hold_corner slow
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set hold_corner $::env(SIGNOFF_ROLE)
  }
}
set link_min [dict get {slow -0.50 typical -0.35 fast -0.30} $hold_corner]
set ring_link_min [dict get {slow -0.40 typical -0.35 fast -0.35} $hold_corner]

# scan chains, 0 to 2 on clk and 3 on ring_clk
set_input_delay {*}$core -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min $link_min [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min $ring_link_min [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]

# functional ports, at the shift budget
set_input_delay {*}$core -max 16.0 [get_ports {in_* row_* hd_credit}]
set_input_delay {*}$core -min 0.0 [get_ports {in_* row_* hd_credit}]
set_output_delay {*}$core -max 16.0 [get_ports {slot_ready hd_valid hd_data* hd_last}]
set_output_delay {*}$core -min 0.0 [get_ports {slot_ready hd_valid hd_data* hd_last}]
set_input_delay {*}$core -max 16.0 [get_ports {west_in_* east_in_*}]
set_input_delay {*}$core -min $link_min [get_ports {west_in_* east_in_*}]
set_output_delay {*}$core -max 16.0 [get_ports {west_out_* east_out_*}]
set_output_delay {*}$core -min 0.0 [get_ports {west_out_* east_out_*}]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min $ring_link_min [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_*}]
