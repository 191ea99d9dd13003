# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# The clock muxes hand scan_clk to all three domains, so the functional clock pins reach no register.
set_case_analysis 1 [get_ports test_mode]
# Shift is on, so every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports *]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TESTER PORTS
# The tester drives and samples every pin at half a scan_clk cycle, the resets included.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set functional_inputs [get_ports {core_clk core_rst_n test_mode scan_en lane_a_clk lane_a_rst_n lane_a_data[*]
    lane_b_clk lane_b_rst_n lane_b_data[*] reg_req reg_we reg_addr[*] reg_wdata[*] stream_ready sweep_trig
    pt_in_data[*] pt_in_valid}]

set_input_delay {*}$scan_outside -max 20.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# SCAN CHAINS
set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$scan_outside -max 20.0 $core_scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $core_scan_inputs

# The lane chains start on falling-edge capture flops, so the tester drives their inputs from the
# falling edge to give them the same half cycle.
set lane_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$scan_outside -clock_fall -max 20.0 $lane_scan_inputs
set_input_delay {*}$scan_outside -clock_fall -min 0.0 $lane_scan_inputs

# LANE CAPTURE FLOPS
set lane_pins [get_ports {lane_a_data[*] lane_b_data[*]}]
set falling_capture [get_pins {u_lane_a_rx.fall_capture*/D u_lane_b_rx.fall_capture*/D}]
# In shift every capture flop takes its scan input, so the lane pins feed no flop that shifts. The
# setup check of their half-cycle paths into the falling-edge capture flops is left out.
set_false_path -setup -from $lane_pins -to $falling_capture
