source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
foreach corner $::env(CORNERS) spef $::env(VIEW_SPEFS) {
  read_spef -corner $corner $spef
}

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
