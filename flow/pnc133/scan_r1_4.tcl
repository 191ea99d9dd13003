source [file join [file dirname [file normalize [info script]]] .. scan_swap.tcl]

# TEST ENABLES
# Synthesis ties the test enable of the clock gates that it puts in. Each one goes onto scan_en,
# so every register is clocked in scan shift; a gate on any other net stops the flow.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set moved 0
set ties {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$gate findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_en} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
  if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "test enables: [$gate getName] has its test enable on [$net getName], neither scan_en nor a tie low"
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  dict set ties [[lindex $drivers 0] getInst] 1
  incr moved
}

# The tie cells left without a load go.
set removed 0
foreach tie [dict keys $ties] {
  set net [[$tie findITerm L_LO] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "test enables: $moved clock gates moved onto scan_en, $removed tie cells removed"
