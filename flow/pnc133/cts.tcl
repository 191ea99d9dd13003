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
# The tree builder puts a buffer at the root of each small gated tree, so a gate that synthesis put
# in would be clocked two buffer levels before its registers. The root buffer goes, and the gate
# drives the leaf buffers itself, before the tree above is balanced against it.
set collapsed 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *clockgate* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_buf_} [[$root getMaster] getName]]} {
    continue
  }
  set below [[$root findITerm X] getNet]
  set leaves [lmap iterm [$below getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[lsearch -not -regexp [lmap iterm $leaves { [[$iterm getInst] getMaster] getName }] {^sg13g2_(buf|inv)_}] >= 0} {
    continue
  }
  foreach iterm $leaves {
    set leaf [$iterm getInst]
    $leaf setDoNotTouch 0
    $iterm disconnect
    $iterm connect $gated
    $leaf setDoNotTouch 1
  }
  $root setDoNotTouch 0
  $below setDoNotTouch 0
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
  incr collapsed
}
puts "cts: $collapsed gates drive their leaf buffers without a root buffer"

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
