source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# NETLIST
# Antenna diodes are kept, because the parasitics extracted from the layout connect them. Fill and
# other cells without signal pins are left out.
set antennas {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend antennas [$master getName]
    }
  }
}
set removed [lmap name [find_physical_only_masters] { if {$name in $antennas} continue; set name }]
write_verilog -remove_cells $removed $::env(VIEW_NETLIST)
