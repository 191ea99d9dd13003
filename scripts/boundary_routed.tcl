# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pnc
read_spef $::env(SPEF)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] boundary_items.tcl]

# Timing is updated in full first. A pin's arrival read before that crashed the timer.
report_worst_slack -max
report_worst_slack -min

set out [open $::env(TABLE) w]
puts $out "CORNER $::env(CORNER)"

# REFERENCE PINS
# The model has no inner pins, so a budget that counts from a register's clock pin reaches it as a
# number. Each pin's clock arrival at this corner is kept for that, late and early, after each edge.
set file [open $::env(SDC)]
set text [read $file]
close $file
set seen {}
foreach line [split $text \n] {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock_name pin_name]} {
    continue
  }
  if {[dict exists $seen $pin_name]} {
    continue
  }
  dict set seen $pin_name 1
  lassign [lmap edge [[get_clocks $clock_name] waveform] { sta::time_sta_ui $edge }] rise_edge fall_edge
  set pin [get_pins $pin_name]
  set latencies {}
  foreach {property edge} [list arrival_max_rise $rise_edge arrival_min_rise $rise_edge \
                               arrival_max_fall $fall_edge arrival_min_fall $fall_edge] {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "boundary: $pin_name has no clock arrival ($property $arrival)"
    }
    lappend latencies [format %.6f [expr {$arrival - $edge}]]
  }
  puts $out "REFERENCE $pin_name $latencies"
}

# SLACKS
foreach row [boundary_slacks] {
  lassign $row item port check slack
  if {$slack ne "none"} {
    set slack [format %.4f $slack]
  }
  puts $out "SLACK $item $port $check $slack"
}
close $out

# WRAPPER
# One instance of the block's cell, each top port tied to the pin of the same name.
set buses {}
set directions {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    set base $name
  }
  dict set directions $base [get_property $port direction]
}
set declarations {}
foreach base [lsort [dict keys $directions]] {
  set range ""
  if {[dict exists $buses $base]} {
    set indexes [lsort -integer [dict get $buses $base]]
    if {[llength $indexes] != [lindex $indexes end] - [lindex $indexes 0] + 1} {
      error "boundary: bus $base has gaps"
    }
    set range "\[[lindex $indexes end]:[lindex $indexes 0]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
}
set names [lsort [dict keys $directions]]
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module pnc_boundary ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  pnc u_pnc ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "boundary: [llength [get_ports *]] ports timed on the routed netlist at $::env(CORNER)"
