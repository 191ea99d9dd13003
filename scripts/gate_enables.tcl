source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "4_cts.sdc"}]

# CONSTRAINTS
# As in the class report: after the tree the constraints are read again with propagated clocks.
set tree_built [expr {$stage ni {3_place 2_floorplan}}]
if {$tree_built} {
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF_DIR)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$corner.spef
  }
  set wires "extracted parasitics"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
set out [open $::env(REPORT) w]
puts $out "stage $stage, corner slow, clocks [expr {$tree_built ? "propagated" : "ideal"}], $wires"

# GATE ENABLES
# The setup check of each gate's enable against its own clock pin, with the gate's clock arrival,
# for the gates that synthesis put in and for those of the RTL.
set rows {}
foreach kind {synthesis unit} pattern {*clockgate* *u_clock_gate*} {
  set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" $pattern]
  set slacks {}
  foreach gate $gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set slack [get_property $enable slack_max_rise]
    set fall [get_property $enable slack_max_fall]
    if {$fall < $slack} {
      set slack $fall
    }
    set arrival [get_property $clock arrival_max_rise]
    lappend slacks [list $slack [get_full_name $gate] $arrival]
  }
  set slacks [lsort -real -index 0 $slacks]
  set negative 0
  foreach item $slacks {
    if {[lindex $item 0] < 0} {
      incr negative
    }
  }
  if {[llength $slacks]} {
    lassign [lindex $slacks 0] worst name arrival
    set clock_note [expr {$tree_built ? [format " (clock pin at %.3f ns)" $arrival] : ""}]
    puts $out [format "%s gates %d, worst enable slack %+.3f ns at %s%s, %d negative" \
               $kind [llength $slacks] $worst $name $clock_note $negative]
  } else {
    puts $out "$kind gates 0"
  }
  foreach item [lrange $slacks 0 9] {
    lassign $item slack name arrival
    puts $out [format "  %+.3f  %s%s" $slack $name [expr {$tree_built ? [format "  clock %.3f" $arrival] : ""}]]
  }
}
close $out
puts "gate enables: [file tail $::env(REPORT)] written"
