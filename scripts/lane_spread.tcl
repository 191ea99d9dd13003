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

set corner $::env(CORNER)
set limit 0.35
if {[info exists ::env(LIMIT_NS)]} {
  set limit $::env(LIMIT_NS)
}
set half_period 10.0
set input_delay 8.2

proc has_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return 1
    }
  }
  return 0
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "lane spread: [get_full_name $cell] has no pin $name"
}

# Both edges launch and capture 10 ns apart, so delays are taken modulo half a lane period.
proc edge_offset {value} {
  return [expr {fmod($value, $::half_period)}]
}

set failures 0
set out [open $::env(REPORT) w]
puts $out [format "%-6s %-5s %-42s %8s %8s %8s %8s %8s" corner lane flop data_ns clock_ns offset setup_ns hold_ns]

# CAPTURE FLOPS
# Each flop's offset is its data delay from the pin, less its clock delay from the clock pin.
foreach lane {a b} {
  set flops {}
  foreach cell [get_cells -quiet "u_lane_${lane}_rx.rise_capture* u_lane_${lane}_rx.fall_capture*"] {
    if {[has_pin $cell CLK] && [has_pin $cell D]} {
      lappend flops $cell
    }
  }
  if {[llength $flops] != 12} {
    puts $out "FAIL lane_$lane has [llength $flops] capture flops, not 12"
    incr failures
    continue
  }

  set offsets {}
  foreach flop $flops {
    set name [get_full_name $flop]
    set data_pin [pin_of $flop D]
    set clock_pin [pin_of $flop CLK]
    set data_arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set setup [get_property $data_pin slack_max]
    set hold [get_property $data_pin slack_min]
    foreach value [list $data_arrival $clock_arrival $setup $hold] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "lane spread: $name is not timed ($value)"
      }
    }
    set data_delay [edge_offset [expr {$data_arrival - $input_delay}]]
    set clock_delay [edge_offset $clock_arrival]
    set offset [expr {$data_delay - $clock_delay}]
    lappend offsets $offset
    puts $out [format "%-6s %-5s %-42s %8.3f %8.3f %8.3f %8.3f %8.3f" \
               $corner $lane $name $data_delay $clock_delay $offset $setup $hold]
    if {$setup < 0 || $hold < 0} {
      puts $out [format "FAIL %s misses its window (setup %.3f, hold %.3f)" $name $setup $hold]
      incr failures
    }
  }

  set offsets [lsort -real $offsets]
  set spread [expr {[lindex $offsets end] - [lindex $offsets 0]}]
  set verdict PASS
  if {$spread > $limit} {
    set verdict FAIL
    incr failures
  }
  puts $out [format "SPREAD %s lane_%s %.3f ns limit %.3f %s" $corner $lane $spread $limit $verdict]
}
close $out

if {$failures > 0} {
  puts "lane spread: $failures failures at $corner, see $::env(REPORT)"
  exit 1
}
puts "lane spread: both lanes within $limit ns at $corner"
