# LIBRARIES
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
} {
    read_lef $sram/$macro.lef
}

# NETLIST
# The synthesized netlist stands in for the routed one, which is enough for the crossing search.
# LINK_NETLIST and LINK_DEF name another grade's netlist and final DEF.
set netlist build/synth/pnc.v
if {[info exists env(LINK_NETLIST)]} {
    set netlist $env(LINK_NETLIST)
}
set def build/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def
if {[info exists env(LINK_DEF)]} {
    set def $env(LINK_DEF)
}
read_verilog $netlist
link_design pnc
write_def $def
