# The grade's gated units are synthesized one at a time, each with its clock as a port. Inputs
# and outputs get a fixed share of the core period, since the unit's neighbours are not known.

# CORE CLOCK
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period}]] [get_clocks core_clk]

# PORTS
set unit_budget [format %.3f [expr {0.3 * $core_period}]]
set unit_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
if {[llength [get_ports -quiet scan_en]]} {
    set_case_analysis 0 [get_ports scan_en]
    set unit_inputs [delete_from_list $unit_inputs [get_ports scan_en]]
}
set_input_delay $unit_budget -clock core_clk $unit_inputs
set_output_delay $unit_budget -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $unit_inputs
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
