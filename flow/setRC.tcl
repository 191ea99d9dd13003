# Estimates take the platform's resistance and capacitance. The extraction rules are nominal, and
# each corner times the capacitance that its extraction will have: 1.12 times at the slow corner
# and 0.88 times at the fast one. Without this, the slow corner's setup slack after extraction
# came out about 0.6 ns below the flow's own on long nets.
source $::env(PLATFORM_DIR)/setRC.tcl

set capacitance_factors {slow 1.12 fast 0.88}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} {
    continue
  }
  set capacitance [lsearch -exact $options -capacitance]
  if {$capacitance < 0} {
    continue
  }
  foreach {corner factor} $capacitance_factors {
    set scaled [lreplace $options $capacitance+1 $capacitance+1 [expr {[lindex $options $capacitance+1] * $factor}]]
    $command {*}$scaled -corner $corner
  }
}
