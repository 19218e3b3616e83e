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
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {hd*_data* hd*_valid hd*_last}]

# RESETS
# Both resets assert asynchronously and leave reset through the two-flop synchronizers
# of each level, so the pins get a bound instead of a clocked budget, and no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# A partition's abstract shows the recovery check of its reset synchronizer as a setup check
# on its reset pin, and check_setup counts that pin unconstrained while its arrival is
# unclocked. Each reset is therefore launched at zero by the clock that the partition syncs it
# to. The bound above still sets the required time, and no reset budget is implied.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# PORT BUDGETS
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# rasterizer
set_input_delay {*}$core -max 3.3 [get_ports {rast_data* rast_valid rast_sof}]
set_input_delay {*}$core -min 0.0 [get_ports {rast_data* rast_valid rast_sof}]
set_output_delay {*}$core -max 3.3 [get_ports {rast_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {rast_ready}]

# head-driver links
set_input_delay {*}$core -max 4.6 [get_ports {hd*_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {hd*_ready}]
set_output_delay {*}$core -max 4.6 [get_ports {hd*_data* hd*_valid hd*_last}]
set_output_delay {*}$core -min 0.0 [get_ports {hd*_data* hd*_valid hd*_last}]

# register ring
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 25.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_*}]

# scan chains, 0 to 2 on clk and 3 on ring_clk
set_input_delay {*}$core -max 4.35 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 4.35 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 4.35 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4.35 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]
