# GRADE
# One source serves both grades: the core clock period is the grade's, 8.7 ns for pnc and 7.5 ns
# for pnc133, from CORE_PERIOD, which each grade's sign-off configuration, flow and synthesis set
# (8.7 where none is set). The setup uncertainty, the core half-cycle of the scan ports and the
# one-period bounds of the crossings follow it. The port budgets of the register port, the stream,
# the trigger and the pass-through stay in nanoseconds, as the specification states them.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.7
}
set core_setup_uncertainty [format %.3f [expr {0.03 * $core_period}]]
set core_half_period [format %.3f [expr {0.5 * $core_period}]]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCKS
create_clock -name lane_a_clk -period 20.0 [get_ports lane_a_clk]
create_clock -name lane_b_clk -period 20.0 [get_ports lane_b_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {lane_a_clk lane_b_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {lane_a_clk lane_b_clk}]

# MODE
# The clock muxes pass the functional clocks, so scan_clk reaches no register in this mode.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so every scan flop and clock gate sees its functional input.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports *]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# REGISTER PORT
# Core clock port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_outside -max 4.3 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max 3.9 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# COMPRESSED STREAM
set stream_outputs [get_ports {stream_data[*] stream_last stream_valid}]
set_input_delay {*}$core_outside -max 3.5 [get_ports stream_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports stream_ready]
set_output_delay {*}$core_outside -max 3.5 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# SWEEP TRIGGER
set_input_delay {*}$core_outside -max 4.3 [get_ports sweep_trig]
set_input_delay {*}$core_outside -min 0.0 [get_ports sweep_trig]

# PASS-THROUGH BUS
set pass_inputs [get_ports {pt_in_data[*] pt_in_valid}]
set pass_outputs [get_ports {pt_out_data[*] pt_out_valid}]
set_input_delay {*}$core_outside -max 4.7 $pass_inputs
set_input_delay {*}$core_outside -min 0.0 $pass_inputs
set_output_delay {*}$core_outside -max 4.3 $pass_outputs
set_output_delay {*}$core_outside -min 0.0 $pass_outputs

# LANE A
# Each lane clock edge launches half a sample, valid from 1.8 ns before to 1.8 ns after the next
# edge at the pins. The delays count from the lane clock pin, and the falling-edge launch is added
# to the rising one.
set lane_a_inputs [get_ports {lane_a_data[*]}]
set_input_delay -clock lane_a_clk -max 8.2 $lane_a_inputs
set_input_delay -clock lane_a_clk -min 1.8 $lane_a_inputs
set_input_delay -clock lane_a_clk -clock_fall -max 8.2 -add_delay $lane_a_inputs
set_input_delay -clock lane_a_clk -clock_fall -min 1.8 -add_delay $lane_a_inputs

# LANE B
set lane_b_inputs [get_ports {lane_b_data[*]}]
set_input_delay -clock lane_b_clk -max 8.2 $lane_b_inputs
set_input_delay -clock lane_b_clk -min 1.8 $lane_b_inputs
set_input_delay -clock lane_b_clk -clock_fall -max 8.2 -add_delay $lane_b_inputs
set_input_delay -clock lane_b_clk -clock_fall -min 1.8 -add_delay $lane_b_inputs

# SCAN PORTS
# Chain 0 runs in the lane A domain, chain 1 in lane B and chains 2 to 7 in the core, and the outside
# takes half a cycle of each chain's clock. The lane chains start on falling-edge capture flops, so
# their inputs count from the falling edge.
set lane_a_outside [at_mean_arrival lane_a_clk]
set_input_delay {*}$lane_a_outside -clock_fall -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_a_outside -clock_fall -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_a_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_a_outside -min 0.0 [get_ports {scan_out[0]}]

set lane_b_outside [at_mean_arrival lane_b_clk]
set_input_delay {*}$lane_b_outside -clock_fall -max 10.0 [get_ports {scan_in[1]}]
set_input_delay {*}$lane_b_outside -clock_fall -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$lane_b_outside -max 10.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_b_outside -min 0.0 [get_ports {scan_out[1]}]

set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_half_period $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half_period $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# RESETS
set reset_pins [get_ports {core_rst_n lane_a_rst_n lane_b_rst_n}]
# The reset pins assert asynchronously and are released by reset_sync in every domain, so they
# carry a bound of one core period in place of a port delay.
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
# No hold check on the asynchronous reset pins, whose release is synchronized inside.
set_false_path -hold -from $reset_pins

# FIFO A
set a_write_pointer [get_cells {u_fifo_a.wr_gray*}]
set a_read_pointer [get_cells {u_fifo_a.rd_gray*}]
set a_words [get_cells {u_fifo_a.mem*}]
set a_write_sync [get_pins {u_fifo_a.g_ptr_sync*u_wr_ptr_sync.stage1*/D}]
set a_read_sync [get_pins {u_fifo_a.g_ptr_sync*u_rd_ptr_sync.stage1*/D}]
set a_read_data [get_pins {u_fifo_a.rd_data*/D}]

# The Gray write pointer crosses into sync_2ff. Its paths are bounded to one core period instead
# of timed against the core clock, which keeps its bits within one code of each other.
set_max_delay $core_period -ignore_clock_latency -from $a_write_pointer -to $a_write_sync
# No hold check on the write pointer crossing into the core clock.
set_false_path -hold -from $a_write_pointer -to $a_write_sync

# The Gray read pointer crosses back into the lane clock the same way.
set_max_delay $core_period -ignore_clock_latency -from $a_read_pointer -to $a_read_sync
# No hold check on the read pointer crossing into the lane clock.
set_false_path -hold -from $a_read_pointer -to $a_read_sync

# The core reads a word two core cycles after its pointer shows it at the earliest, so the word's
# paths are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $a_words -to $a_read_data
# No hold check on the words read by the core.
set_false_path -hold -from $a_words -to $a_read_data

# FIFO B
set b_write_pointer [get_cells {u_fifo_b.wr_gray*}]
set b_read_pointer [get_cells {u_fifo_b.rd_gray*}]
set b_words [get_cells {u_fifo_b.mem*}]
set b_write_sync [get_pins {u_fifo_b.g_ptr_sync*u_wr_ptr_sync.stage1*/D}]
set b_read_sync [get_pins {u_fifo_b.g_ptr_sync*u_rd_ptr_sync.stage1*/D}]
set b_read_data [get_pins {u_fifo_b.rd_data*/D}]

# Lane B's write pointer crosses as lane A's does.
set_max_delay $core_period -ignore_clock_latency -from $b_write_pointer -to $b_write_sync
# No hold check on the write pointer crossing into the core clock.
set_false_path -hold -from $b_write_pointer -to $b_write_sync

# Lane B's read pointer crosses as lane A's does.
set_max_delay $core_period -ignore_clock_latency -from $b_read_pointer -to $b_read_sync
# No hold check on the read pointer crossing into the lane clock.
set_false_path -hold -from $b_read_pointer -to $b_read_sync

# Lane B's words are read as lane A's are.
set_max_delay $core_period -ignore_clock_latency -from $b_words -to $b_read_data
# No hold check on the words read by the core.
set_false_path -hold -from $b_words -to $b_read_data
