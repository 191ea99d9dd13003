source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
# The model carries the tree's own latency but no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(VIEW_CORNER) -library_name pnc_$::env(VIEW_CORNER) -cell_name pnc $::env(VIEW_LIB)
