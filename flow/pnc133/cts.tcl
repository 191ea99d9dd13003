source [file join [file dirname [file normalize [info script]]] .. cts.tcl]

# EARLY SRAM CLOCKS
# The SRAMs with a late read keep their clock pins off the tree; the hook after it hangs them on a
# branch that clocks them ahead of their read registers.
set ::pnc_early_sram_clock_pins {}
set later {}
foreach item $::pnc_sram_clock_pins {
  if {[lindex [split [lindex $item 0] .] 0] in $::env(READ_FLOP_SRAMS)} {
    lappend ::pnc_early_sram_clock_pins $item
  } else {
    lappend later $item
  }
}
set ::pnc_sram_clock_pins $later
puts "cts: [llength $::pnc_early_sram_clock_pins] SRAM clock pins kept for an early branch"
