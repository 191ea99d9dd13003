# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc limit {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set skew_limit [limit SKEW_LIMIT_NS 0.6]
set latency_limit [limit LATENCY_LIMIT_NS 2.7]
set fanout_limit [limit MAX_FANOUT 8]
set macro_clock_pins {A_CLK B_CLK}

set failures 0
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER)"
proc verdict {passed} {
  if {!$passed} {
    incr ::failures
    return FAIL
  }
  return PASS
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

proc is_memory {cell} {
  return [expr {![catch {get_property $cell is_memory} memory] && $memory}]
}

# CORE CLOCK SINKS
# Register clock pins and SRAM clock pins that core_clk reaches. Clock gates are no sinks:
# the registers behind them are.
set sinks {}
set macro_sinks {}
set unclocked_spares 0
foreach pin [get_pins -hierarchical *] {
  set port_name [get_property $pin lib_pin_name]
  set is_macro_clock [expr {$port_name in $macro_clock_pins && [is_memory [get_cells -of_objects $pin]]}]
  if {!$is_macro_clock && ![get_property $pin is_register_clock]} {
    continue
  }
  if {[drives_clock [get_cells -of_objects $pin]]} {
    continue
  }
  # Spare flops have their clock pins tied low until a metal-only change uses them.
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    if {![string match "spare_*" [get_full_name [get_cells -of_objects $pin]]]} {
      error "clock tree: [get_full_name $pin] has no clock"
    }
    incr unclocked_spares
    continue
  }
  if {"core_clk" ni [get_property $clocks full_name]} {
    continue
  }
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    error "clock tree: [get_full_name $pin] has no clock arrival ($latency)"
  }
  lappend sinks [list $latency [get_full_name $pin]]
  if {$is_macro_clock} {
    lappend macro_sinks [list $latency [get_full_name $pin]]
  }
}

set macro_count 0
foreach cell [get_cells -hierarchical *] {
  if {[is_memory $cell]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $macro_clock_pins} {
        incr macro_count
      }
    }
  }
}

puts $out [format "sinks %d, of which SRAM clock pins %d of %d; %d spare flops unclocked" [llength $sinks] \
           [llength $macro_sinks] $macro_count $unclocked_spares]
puts $out [format "SRAMS %d of %d SRAM clock pins on core_clk %s" [llength $macro_sinks] $macro_count \
           [verdict [expr {$macro_count > 0 && [llength $macro_sinks] == $macro_count}]]]
if {[llength $sinks] == 0} {
  close $out
  puts "clock tree: no core_clk sinks found"
  exit 1
}

# SKEW AND INSERTION
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 0]}]
}
puts $out [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts $out [format "latest %.3f ns at %s" $latest $latest_pin]
puts $out [format "mean %.3f ns" [expr {$total / [llength $sinks]}]]
foreach sink [lsort -real -index 0 $macro_sinks] {
  puts $out [format "sram %.3f ns at %s" {*}$sink]
}
set skew [expr {$latest - $earliest}]
puts $out [format "SKEW %.3f ns limit %.3f %s" $skew $skew_limit [verdict [expr {$skew <= $skew_limit}]]]
puts $out [format "INSERTION %.3f ns limit %.3f %s" $latest $latency_limit [verdict [expr {$latest <= $latency_limit}]]]

# FANOUT
# The Liberty limit binds clock nets too, in every domain. Antenna diodes are no loads.
set clock_nets {}
foreach pin [concat [get_pins -hierarchical *] [all_inputs]] {
  if {[get_property $pin direction] ne "input" && [llength [get_property $pin clocks]] > 0} {
    lappend clock_nets [get_nets -of_objects $pin]
  }
}
set worst 0
set worst_net ""
foreach net $clock_nets {
  set loads 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr loads
    }
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_net [get_full_name $net]
  }
  if {$loads > $fanout_limit} {
    puts $out "fanout [get_full_name $net] drives $loads pins"
  }
}
puts $out [format "FANOUT %d on %s of %d clock nets, limit %d %s" $worst $worst_net [llength $clock_nets] \
           $fanout_limit [verdict [expr {$worst <= $fanout_limit}]]]
close $out

if {$failures > 0} {
  puts "clock tree: $failures failures at $::env(CORNER), see $::env(REPORT)"
  exit 1
}
puts [format "clock tree: core_clk skew %.3f ns, insertion %.3f ns, clock fanout %d" $skew $latest $worst]
