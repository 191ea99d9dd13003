# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
# PARASITICS
# The SPEF is read before the SDC, because the SDC's at_mean_arrival measures the clock arrivals
# as it is read to choose the port budgets' reference pin. Without parasitics it chose another
# register, 29 ps earlier at the fast corner in shift mode, and scan_in[5] read 0.088 ns of hold
# where the sign-off reads 0.117 ns. The SPEF is read again after the SDC, since the timer keeps each
# net's reduced model from the first arrival it was asked for.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set corner $::env(CORNER)
set out [open $::env(REPORT) w]
puts $out "mode $mode corner $corner"
puts $out "def $::env(DEF)"
puts $out "spef $::env(SPEF)"
puts $out "sdc $::env(SDC)"

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc timed {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "closure paths: $what is not timed ($value)"
  }
  return $value
}

proc is_memory {instance} {
  return [get_property $instance is_memory]
}

proc cell_kind {instance} {
  set master [get_property $instance ref_name]
  if {[string match hold* [get_full_name $instance]] || [string match sg13g2_dlygate* $master]} {
    return hold
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return buffer
  }
  return logic
}

# The launch edge from the start path's tag, such as "core_clk ^ clk_src core_clk". The reset
# pins start unclocked, from time 0.
proc launch_edge {path_end} {
  set tag [[[$path_end path] start_path] tag]
  if {[regexp {^\S+ \S+ [v^](max|min) unclocked } $tag]} {
    return {unclocked 0.0}
  }
  if {![regexp {(\S+) ([v^]) clk_src} $tag -> clock mark]} {
    error "closure paths: no launch clock in the tag '$tag'"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock [ns [[sta::find_clock $clock] time $edge]]]
}

proc capture_clock {path_end} {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_full_name $clock]
}

# PATH FIGURES
# A path is split into its launch (clock latency and clock-to-output, or the input delay), the
# cell arcs and the wires between them. Hold cells are the delay cells and the repair's hold
# buffers, buffers the other buffers and inverters, logic the rest.
# Everything is read from the path ends before any pin is timed, because timing a pin frees them.
proc path_data {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set min_max [expr {[$path_end min_max] eq "min" ? "min" : "max"}]
  set role [$path_end check_role]
  set path_delay [$path_end is_path_delay]
  if {$path_delay} {
    set role "$min_max delay"
  }
  return [dict create points $points min_max $min_max role $role path_delay $path_delay \
          slack [get_property $path_end slack] arrival [ns [$path_end data_arrival_time]] \
          required [ns [$path_end data_required_time]] margin [ns [$path_end margin]] \
          launch [launch_edge $path_end] \
          capture_latency [ns [$path_end target_clk_delay]] \
          capture_clock [capture_clock $path_end] \
          chain [[$path_end path] pins]]
}

proc path_row {data} {
  dict with data {}
  set start_pin [lindex $points 0 0]
  set end_pin [lindex $points end 0]
  timed $slack "the slack at [get_full_name $end_pin]"
  lassign $launch launch_clock edge_time
  set start_arrival [expr {[lindex $points 0 1] - $edge_time}]

  # LAUNCH
  if {[$start_pin is_top_level_port]} {
    set start_kind port
    set launch_latency 0.0
    set launch_delay $start_arrival
  } else {
    set start_instance [$start_pin instance]
    set start_kind [expr {[is_memory $start_instance] ? "sram" : "register"}]
    set clock_pin ""
    set at [lsearch -exact $chain $start_pin]
    set before [lindex $chain [expr {$at + 1}]]
    if {$at >= 0 && $before ne "" && [$before instance] eq $start_instance} {
      set clock_pin $before
    }
    if {$clock_pin eq ""} {
      error "closure paths: [get_full_name $start_pin] has no launching clock pin on its path"
    }
    set launch_latency [expr {[timed [get_property $clock_pin arrival_${min_max}_rise] \
                                "the clock at [get_full_name $clock_pin]"] - $edge_time}]
    # A bound set with -ignore_clock_latency starts at the clock-to-output delay alone.
    if {$path_delay && $start_arrival < $launch_latency} {
      set launch_latency 0.0
    }
    set launch_delay [expr {$start_arrival - $launch_latency}]
  }

  # DATA PATH
  set cell_delay 0.0
  set net_delay 0.0
  set cells {logic 0 buffer 0 hold 0}
  set hold_delay 0.0
  lassign [lindex $points 0] from_pin from_arrival
  foreach point [lrange $points 1 end] {
    lassign $point to_pin to_arrival
    set delay [expr {$to_arrival - $from_arrival}]
    if {![$from_pin is_top_level_port] && ![$to_pin is_top_level_port]
        && [$from_pin instance] eq [$to_pin instance]} {
      set cell_delay [expr {$cell_delay + $delay}]
      set kind [cell_kind [$to_pin instance]]
      dict incr cells $kind
      if {$kind eq "hold"} {
        set hold_delay [expr {$hold_delay + $delay}]
      }
    } else {
      set net_delay [expr {$net_delay + $delay}]
    }
    set from_pin $to_pin
    set from_arrival $to_arrival
  }

  set end_kind register
  if {[$end_pin is_top_level_port]} {
    set end_kind port
  } elseif {[is_memory [$end_pin instance]]} {
    set end_kind sram
  }
  return [list [string map {" " _} $role] $slack [get_full_name $start_pin] [get_full_name $end_pin] \
          $launch_clock $capture_clock "$start_kind-$end_kind" \
          $arrival $required $margin $launch_latency $capture_latency $launch_delay $cell_delay $net_delay \
          [dict get $cells logic] [dict get $cells buffer] [dict get $cells hold] $hold_delay]
}

set columns {section check slack_ns start end launch_clock capture_clock kind arrival_ns required_ns margin_ns launch_latency_ns
             capture_latency_ns launch_ns cells_ns nets_ns logic buffers hold_cells hold_ns}
proc row_line {tag row} {
  return [format "%-6s %-14s %8.3f  %-60s %-60s %-10s %-10s %-16s %8.3f %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %4d %4d %4d %7.3f" \
          $tag {*}$row]
}

# The worst COUNT endpoints, one path each, over every group of the given delay.
proc worst_ends {min_max count args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count [expr {$count * 4}] \
            -endpoint_path_count 1 -sort_by_slack {*}$args]
  set seen {}
  set kept {}
  foreach path_end $ends {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend kept $path_end
    if {[llength $kept] == $count} {
      break
    }
  }
  return $kept
}

# WORST ENDPOINTS
puts $out ""
puts $out "# [join $columns { }]"
set listed {}
foreach {tag min_max} {SETUP max HOLD min} {
  set ends [worst_ends $min_max 3]
  if {[llength $ends] == 0} {
    error "closure paths: no $min_max path in $mode at $corner"
  }
  foreach path_end $ends {
    lappend listed $min_max [get_property $path_end endpoint]
  }
  foreach data [lmap path_end $ends { path_data $path_end }] {
    puts $out [row_line $tag [path_row $data]]
  }
}

# WORST SETUP OF EACH KIND
# Registers, SRAMs and ports as start and end. Each endpoint counts by its worst path, since a
# search from a chosen set of starts takes too long in shift mode.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[is_memory [$pin instance]]} {
    return sram
  }
  return register
}

# The block of a start point: its port, its SRAM, or the top-level instance that holds it.
proc start_block {pin} {
  if {[$pin is_top_level_port]} {
    return [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
  }
  set instance [$pin instance]
  if {[is_memory $instance]} {
    return [get_full_name $instance]
  }
  set name [get_full_name $instance]
  if {[string first . $name] < 0} {
    return top
  }
  return [lindex [split $name .] 0]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set kinds {}
set near {}
set steps {0.1 0.3 0.6 1.2}
set worst [get_property [lindex $ends 0] slack]
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set kind "[pin_kind $start]-[pin_kind [get_property $path_end endpoint]]"
  set role [$path_end check_role]
  set clock [capture_clock $path_end]
  set key [list $kind $role $clock]
  if {![dict exists $kinds $key]} {
    dict set kinds $key $path_end
  }
  set slack [get_property $path_end slack]
  foreach step $steps {
    if {$slack < $worst + $step} {
      dict incr near [list $step [string map {" " _} $role] $clock [start_block $start]]
    }
  }
}
puts $out ""
foreach data [lmap path_end [dict values $kinds] { path_data $path_end }] {
  puts $out [row_line KIND [path_row $data]]
}
puts $out "endpoints [llength $ends]"

# SETUP ENDPOINTS NEAR THE WORST
# Endpoints within each step of the worst setup slack, by the block of their worst path's start.
puts $out ""
puts $out [format "# worst %.3f ns" $worst]
foreach key [lsort -index 0 -real [lsort -index 3 [dict keys $near]]] {
  puts $out [format "NEAR   within %.1f ns %-12s %-10s %-30s %6d" {*}$key [dict get $near $key]]
}

# WORST SETUP OF EACH GROUP
puts $out ""
set ends [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
foreach data [lmap path_end $ends { path_data $path_end }] {
  puts $out [row_line GROUP [path_row $data]]
}

# PATH REPORTS
foreach {min_max pin} $listed {
  with_output_to_variable text [list report_checks -path_delay $min_max -to $pin -format full_clock_expanded \
                                  -fields {slew cap fanout} -digits 3]
  if {[string first "slack (" $text] < 0} {
    error "closure paths: no path report for [get_full_name $pin]"
  }
  puts $out $text
}
close $out
puts "closure paths: $mode at $corner written to $::env(REPORT)"
