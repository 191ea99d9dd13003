set ::grade_flow_dir [file dirname [file normalize [info script]]]

# SPARE CELLS
# The spare clusters and the revision tie spares, placed by the script of release 1.1 on the legal
# placement, before the tree, so that the tree, the repairs and the router see them (design review
# RV-17). Every other cell is locked while the spares are legalized into the gaps.
source [file join $::grade_flow_dir .. .. eco r1_1 spares.tcl]
set revision_pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [[ord::get_db_block] findInst "u_reg_if.u_revision.g_bit\\\[$bit\\\].g_tie.u_cell"]
  if {$tie eq "NULL"} {
    error "cts: no tie cell of revision bit $bit"
  }
  set spare [spares::revision_spare $tie]
  $spare setPlacementStatus PLACED
  lappend revision_pairs [list $tie $spare]
}
spares::beside_ties $revision_pairs
spares::grid
set new_cells [dict create]
foreach inst [concat $spares::insts [lmap pair $revision_pairs { lindex $pair 1 }]] {
  dict set new_cells $inst 1
}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
spares::fill_holes
spares::relegalize_revision $revision_pairs

source [file join $::grade_flow_dir .. cts.tcl]

# GATED LEAVES
# The tree builder drives the registers behind each small gate through a pair of inverters, so the
# gate would be clocked two cells before its registers. Where a gate's registers lie within 60 um of
# their centre, its tree becomes one buffer at that centre, driven by the gate itself, before the
# tree above is balanced against it. The trees of gates whose registers lie farther apart stay as
# built, since one buffer could not drive those registers within the slew limit. Every path of a
# rebuilt tree inverted the clock an even number of times, which the rebuild checks.
proc tree_below {net inversions cells_name sinks_name} {
  upvar $cells_name cells $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      lappend cells $inst
      tree_below [[$inst getFirstOutput] getNet] [expr {$inversions + ($kind eq "inv")}] cells sinks
    } else {
      if {$inversions % 2} {
        error "cts: [$inst getName] is clocked inverted behind a gate"
      }
      lappend sinks $iterm
    }
  }
}
set synthesis_gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *clockgate* [$inst getName]]} {
    continue
  }
  set inst
}]
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set rebuilt 0
foreach gate $synthesis_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set cells {}
  set sinks {}
  tree_below $gated 0 cells sinks
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [regexp {^sg13g2_buf_} [[[lindex $cells 0] getMaster] getName]])} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set spread 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set spread [expr {max($spread, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {$spread > $reach} {
    continue
  }
  set nets [lmap cell $cells { [$cell getFirstOutput] getNet }]
  foreach cell $cells net $nets {
    $cell setDoNotTouch 0
    $net setDoNotTouch 0
  }
  foreach cell $cells net $nets {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  set name "[string map {\\ {}} [$gate getName]]_leaf"
  set buffer [new_cell [expr {[llength $sinks] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] $name]
  set leaf [new_net "${name}_net"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  foreach iterm $sinks {
    $iterm connect $leaf
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr rebuilt
}
puts "cts: [llength $synthesis_gates] gates of synthesis, $rebuilt of them now drive their registers through one buffer"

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

# TRUNK
# The grade's tree below the trunk is deeper than that of release 1.2, and its routed insertion
# delay came out 78, 50 and 30 ps later at the slow, typical and fast corners. The trunk drops its
# middle buffer, whose delay is of that size at each corner, and its first buffer drives the
# second half of the trunk as well.
set middle [$block findInst core_clk_trunk_buf_1]
set upper [[$middle findITerm A] getNet]
set lower [[$middle findITerm X] getNet]
foreach object [list $middle $upper $lower] {
  $object setDoNotTouch 0
}
foreach iterm [$lower getITerms] {
  if {[$iterm isInputSignal]} {
    set load [$iterm getInst]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $upper
    $load setDoNotTouch 1
  }
}
odb::dbInst_destroy $middle
odb::dbNet_destroy $lower
$upper setDoNotTouch 1
puts "cts: core_clk trunk of 2 buffers, the middle one taken out"
