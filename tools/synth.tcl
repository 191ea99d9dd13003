set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
if {![llength $sources]} {
    set sources [lsort [glob rtl/*.v]]
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# Scan flops, latches and delay cells are left to the layout flow, and the clock gate cells are
# taken only where the RTL places them.
set barred {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
}
read_liberty -dont_use $barred $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# DESIGN
# The grade (PNC_GRADE: 115 or 133) is the caller's; the sources of releases 1.0 and 1.1 ignore it.
if {![info exists env(PNC_GRADE)]} {
    error "synth.tcl: PNC_GRADE is not set"
}
read_rtl -top pnc -ignore_assertions -define PNC_GRADE=$env(PNC_GRADE) $sources

# RULES
# Registers keep their names, polarity and number, so the equivalence proof and the sign-off
# register comparison can pair them one to one.
set_design_rules -same_polarity
# Release 1.4 of the grade reads its gated units as netlists (synth_unit.tcl). Their logic is
# built anew here in the block's timing, and their registers and clock gates stay as placed.
set gated_units [expr {[info exists env(SYNTH_GATED_UNITS)] && $env(SYNTH_GATED_UNITS)}]
if {$gated_units} {
    set_design_rules -rebuild cells
}
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n lane_a_rst_n lane_b_rst_n}
set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/pnc_func.sdc

# CLOCK GATES
# The gates that the RTL places are kept, since an always-enabled one would otherwise be taken out.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {$gated_units} {
    set_dont_touch [get_cells -hierarchical *u_revision*]
}

# BUILD
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 4 > $out/timing.rpt
write_netlist $out/pnc.v
