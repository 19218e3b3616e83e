source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clocks are asynchronous. Every crossing is a two-flop synchronizer or data that the
# request and acknowledge handshake holds still, so it keeps a bound of one core period in
# place of a false path, and has no hold check.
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
# The views for the top leave the clock ports undriven, because the timing model would
# count that driver into every arc of the partition.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
if {![info exists clock_drivers] || $clock_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk ring_clk}]
}
set_load 0.010 [all_outputs]

# RESETS
# Both resets assert asynchronously and leave reset through the two-flop synchronizers
# inside, so the pins get a bound instead of a clocked budget, and no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# HEAD NUMBER
# The top ties head_id for each instance, so it never changes while the partition runs.
# It keeps a bound of one core period in place of a clocked budget.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {head_id*}]
set_false_path -hold -from [get_ports {head_id*}]

# PORT BUDGETS
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set port_max 6.845
set link_max 6.195

# Neighbor and chain inputs come from another partition through wires alone, so they carry
# the launching partition's early clock as a negative minimum delay. Each corner that sign-off
# times (its role: slow, typical or fast) has its own, from the flat clock paths of the
# links. The inputs keep 2.25 ns inside for the hold buffers that this needs.
if {![info exists hold_corner]} {
  set hold_corner slow
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set hold_corner $::env(SIGNOFF_ROLE)
  }
}
set link_min [dict get {slow -0.50 typical -0.35 fast -0.30} $hold_corner]
set ring_link_min [dict get {slow -0.40 typical -0.35 fast -0.35} $hold_corner]

# beat bus, row broadcast and credit from top flops
set_input_delay {*}$core -max $port_max [get_ports {in_* row_* hd_credit}]
set_input_delay {*}$core -min 0.0 [get_ports {in_* row_* hd_credit}]

# row slot and head-driver link into top flops
set_output_delay {*}$core -max $port_max [get_ports {slot_ready hd_valid hd_data* hd_last}]
set_output_delay {*}$core -min 0.0 [get_ports {slot_ready hd_valid hd_data* hd_last}]

# neighbor links
set_input_delay {*}$core -max $link_max [get_ports {west_in_* east_in_*}]
set_input_delay {*}$core -min $link_min [get_ports {west_in_* east_in_*}]
set_output_delay {*}$core -max $port_max [get_ports {west_out_* east_out_*}]
set_output_delay {*}$core -min 0.0 [get_ports {west_out_* east_out_*}]

# register ring
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min $ring_link_min [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 25.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_*}]

# scan chains, 0 to 2 on clk and 3 on ring_clk
set_input_delay {*}$core -max $link_max [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min $link_min [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max $port_max [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 25.0 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min $ring_link_min [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 25.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]
