set unit [lindex $argv 0]
set out [lindex $argv 1]
set threads [lindex $argv 2]
set parameters [lindex $argv 3]
set sources [lrange $argv 4 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# In the whole block gatesyn 0.19.0 takes no enable for a clock gate ("SEQ-011 ... no enable can
# be taken" or "late or untimed" for every register), while the same units built as their own tops
# are gated. So each gated unit is built alone here, with the gate cell allowed, and the block's
# synthesis reads the gated netlists in place of these units' sources.

# LIBRARIES
set barred {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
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
set options [list -top $unit -ignore_assertions -define PNC_GRADE=$env(PNC_GRADE)]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options $sources

# RULES
# As for the block: registers keep their names, polarity and number.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n}
set_thread_count $threads

# CONSTRAINTS
read_sdc constraints/unit_budget.sdc

# CLOCK GATES
# A gate drives one leaf cluster of the tree at most, so its bits are capped by the tree's
# cluster size. The gate is clocked about one buffer level before its registers, which the
# enable's margin allows for. The registers that the query lists keep their clocks.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_clock_gating_check -setup $env(GATE_ENABLE_MARGIN)
# The block names each unit's instance after the unit.
set unit_instance u_$unit
set ungated {}
set listed [open $env(UNGATED_REGISTERS)]
gets $listed
while {[gets $listed line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[string match $unit_instance.* $name]} {
        lappend ungated [string range $name [string length $unit_instance.] end]
    }
}
close $listed
set gating [list -cells sg13g2_slgcp_1 -max_bits $env(GATE_BITS)]
if {[llength $ungated]} {
    lappend gating -except $ungated
}
set_clock_gating {*}$gating
if {[info exists env(UNIT_ACTIVITY)] && $env(UNIT_ACTIVITY) ne ""} {
    read_activity -scope $env(UNIT_SCOPE) $env(UNIT_ACTIVITY)
}

# BUILD
synthesize -stages $out/stages {*}$env(GATE_SYNTHESIZE_OPTIONS)
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$unit.v

# The block instantiates the unit with its parameters, so the netlist declares them.
set netlist [open $out/$unit.v]
set text [read $netlist]
close $netlist
set header_end [expr {[string first ");" $text [string first "module $unit" $text]] + 2}]
set declarations ""
foreach parameter $parameters {
    lassign [split $parameter =] name value
    append declarations "\n  parameter $name = $value;"
}
set netlist [open $out/$unit.v w]
puts -nonewline $netlist "[string range $text 0 [expr {$header_end - 1}]]$declarations[string range $text $header_end end]"
close $netlist
