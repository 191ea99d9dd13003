source [file join [file dirname [file normalize [info script]]] .. tracks.tcl]

# REVISION TIE CELLS
# The floorplan's tie fanout repair, which runs after this hook, would replace each tie cell of the
# revision byte with one named after its load, and the metal-only step of a later revision finds
# the bits by their cells' names, each with its spare beside it. The eight cells are held.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_reg_if.u_revision.g_bit*.g_tie.u_cell} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  error "tracks: $revision_ties revision tie cells in the netlist, not 8"
}
puts "tracks: the 8 revision tie cells held through the tie fanout repair"
