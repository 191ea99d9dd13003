# MODEL
# The block's timing model is the only view of the block here. The cell library gives the
# boundary's driving cells.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design pnc_boundary
source [file join [file dirname [info script]] boundary_items.tcl]

set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)
set failures 0
set out [open $::env(REPORT) w]
proc fail {text} {
  puts $::out "FAIL $text"
  incr ::failures
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_pins -quiet "u_pnc/$name"]] == 0} {
    fail "$name: the model has no pin of that name"
  }
}

# ROUTED FIGURES
set routed {}
set references {}
set file [open $::env(TABLE)]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    CORNER {
      if {[lindex $line 1] ne $corner} {
        error "boundary: the routed table is of [lindex $line 1], not $corner"
      }
    }
    REFERENCE {
      dict set references [lindex $line 1] [lrange $line 2 5]
    }
    SLACK {
      dict set routed [lrange $line 1 3] [lindex $line 4]
    }
    "" {}
    default {
      error "boundary: unread line in the routed table: $line"
    }
  }
}
close $file
if {[dict size $routed] == 0} {
  error "boundary: the routed table holds no slack"
}

# CONSTRAINTS
# The hand-off constraints, with each reference pin's clock arrival added to its budgets, and the
# exceptions on inner cells and pins left out, since the model has none.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set commands {}
set command ""
foreach line $lines {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {$command ne "" && [string index $command 0] ne "#"} {
    lappend commands $command
  }
  set command ""
}
set left_out {}
set resolved 0
set wrapper_sdc [open $::env(WRAPPER_SDC) w]
foreach command $commands {
  set verb [lindex [split $command] 0]
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $command -> verb side value before pin after]} {
    if {![dict exists $references $pin]} {
      error "boundary: no clock arrival for the reference pin $pin"
    }
    lassign [dict get $references $pin] rise_late rise_early fall_late fall_early
    set edge [expr {[string match "* -clock_fall *" " $before "] ? "fall" : "rise"}]
    if {[string match "* -max *" " $before "]} {
      set latency [set ${edge}_late]
    } elseif {[string match "* -min *" " $before "]} {
      set latency [set ${edge}_early]
    } else {
      error "boundary: a reference-pin budget without -min or -max: $command"
    }
    set value [expr {$side eq "input" ? $value + $latency : $value - $latency}]
    set command "$verb [format %.6f $value] $before $after"
    incr resolved
  } elseif {$verb eq "current_design" || [regexp {get_pins|get_cells|get_nets} $command]} {
    dict incr left_out $verb
    continue
  }
  puts $wrapper_sdc $command
}
close $wrapper_sdc
read_sdc $::env(WRAPPER_SDC)
puts $out "corner $corner, model [file tail $::env(MODEL)], tolerance $tolerance ns"
puts $out "budgets resolved from reference pins: $resolved"
puts $out "left out, naming inner objects: [join [lmap {verb count} $left_out { string cat $verb " " $count }] {, }]"

# TABLE OF THIS MODEL
# The released model's slacks under the new layout's budgets become the table that the new model
# is compared with.
if {[info exists ::env(TABLE_OUT)]} {
  set table [open $::env(TABLE_OUT) w]
  puts $table "CORNER $corner"
  dict for {pin latencies} $references {
    puts $table "REFERENCE $pin $latencies"
  }
  foreach row [boundary_slacks] {
    puts $table "SLACK $row"
  }
  close $table
  close $out
  puts "boundary: [file tail $::env(MODEL)] timed at $corner into [file tail $::env(TABLE_OUT)]"
  exit 0
}
set label [expr {[info exists ::env(TABLE_LABEL)] ? $::env(TABLE_LABEL) : "routed"}]

# COMPARISON
# Every port's setup and hold slack through the model against the routed netlist's, then the
# worst of each item on either side.
set worst {}
set spread {}
set port_rows {}
foreach row [boundary_slacks] {
  lassign $row item port check model
  set key [list $item $port $check]
  if {![dict exists $routed $key]} {
    fail "$item $port $check: not in the $label table"
    continue
  }
  set netlist [dict get $routed $key]
  dict unset routed $key
  if {$netlist eq "none" && $model eq "none"} {
    fail "$item $port $check: timed on neither side"
    continue
  }
  if {$model eq "none"} {
    fail "$item $port $check: no path through the model (arc missing), $label slack $netlist"
    continue
  }
  if {$netlist eq "none"} {
    fail "$item $port $check: no path on the $label side, model slack [format %.4f $model]"
    continue
  }
  set difference [expr {$model - $netlist}]
  if {abs($difference) > $tolerance} {
    fail [format "%s %s %s: model %.4f, %s %.4f, %+.4f ns" $item $port $check $model $label $netlist $difference]
  }
  lappend port_rows [format "%-6s %-16s %-18s %-5s %10.4f %10.4f %+9.4f" $corner $item $port $check $netlist $model $difference]
  set key [list $item $check]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $netlist $model]
    dict set spread $key 0.0
  }
  lassign [dict get $worst $key] worst_netlist worst_model
  dict set worst $key [list [expr {min($worst_netlist, $netlist)}] [expr {min($worst_model, $model)}]]
  dict set spread $key [expr {max([dict get $spread $key], abs($difference))}]
}
foreach key [dict keys $routed] {
  fail "$key: in the $label table, but no such port and check here"
}

puts $out [format "%-6s %-16s %-5s %10s %10s %9s %9s" corner item check $label model difference port_max]
dict for {key values} $worst {
  lassign $key item check
  lassign $values netlist model
  puts $out [format "%-6s %-16s %-5s %10.4f %10.4f %+9.4f %9.4f" $corner $item $check $netlist $model \
             [expr {$model - $netlist}] [dict get $spread $key]]
}
puts $out ""
puts $out [format "%-6s %-16s %-18s %-5s %10s %10s %9s" corner item port check $label model difference]
puts $out [join $port_rows \n]
close $out

if {$failures > 0} {
  puts "boundary: $failures failures at $corner, see $::env(REPORT)"
  exit 1
}
puts "boundary: the model matches the $label side within $tolerance ns at $corner"
