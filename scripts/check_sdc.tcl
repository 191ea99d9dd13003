# DESIGN
# Only the kit's Liberty and the block's netlist and parasitics are loaded, as in a chip team's timer.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pnc
read_spef $::env(SPEF)

set failures 0
set out [open $::env(REPORT) w]
puts $out "constraints [file tail $::env(SDC)]"
proc fail {kind text} {
  puts $::out "$kind $text"
  incr ::failures
}

# OBJECT QUERIES
# Each pattern is looked up on its own, so a list with one misspelt name is caught too. The timer
# itself only warns about a pattern that matches nothing.
set line_number 0
foreach query {get_ports get_pins get_cells get_clocks get_nets} {
  rename $query ::query_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    set of_objects 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
        if {$word eq "-of_objects"} {
          set of_objects 1
        }
      } elseif {[string index $word 0] eq "-" && [llength $word] == 1} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {$of_objects} {
      if {[llength [::query_QUERY -quiet {*}$options]] == 0} {
        fail UNMATCHED "line $::line_number: QUERY $args matches nothing"
      }
    }
    foreach pattern $patterns {
      if {[llength [::query_QUERY -quiet {*}$options $pattern]] == 0} {
        fail UNMATCHED "line $::line_number: QUERY $pattern matches nothing"
      }
    }
    return [::query_QUERY -quiet {*}$args]
  }]
}

# COMMANDS
# Each command must be one of SDC's own. Anything else, such as a source of a script that the
# chip team does not have, counts as unknown.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  group_path sdc_version set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set command ""
set number 0
set count 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    set first $number
  }
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  regexp {^\s*(\S+)} $command -> verb
  set line_number $first
  incr count
  if {$verb ni $sdc_commands} {
    fail UNKNOWN "line $first: $verb is no SDC command"
  } elseif {[catch {uplevel #0 $command} message]} {
    if {[string match "invalid command name*" $message]} {
      fail UNKNOWN "line $first: $message"
    } else {
      fail ERROR "line $first: $message"
    }
  }
  set command ""
}
if {$command ne ""} {
  fail ERROR "line $first: command not closed at the end of the file"
}
if {$count == 0} {
  fail ERROR "no command read"
}
puts $out "commands read: $count"

# PORTS
# Clock ports and ports held by case analysis need no budget. The block's clock pins are listed for
# the check, because a mode's unused clock pin (scan_clk in func) is no clock there. An input whose
# paths are all bounded by set_max_delay (the asynchronous resets) is constrained by that bound.
set clock_ports $::env(CLOCK_PORTS)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach name $::env(CLOCK_PORTS) {
  if {[llength [::query_get_ports -quiet $name]] == 0} {
    fail UNMATCHED "clock port $name is no port of the block"
  }
}
set with_case {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend with_case [get_full_name $port]
  }
}

with_output_to_variable text { check_setup -verbose -no_input_delay }
set missing_inputs {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend missing_inputs $name
  } elseif {[string trim $line] ne "" && ![string match "Warning: There * input port* missing set_input_delay.*" $line]} {
    error "check_sdc: unread line of check_setup: $line"
  }
}
foreach name $missing_inputs {
  if {$name in $clock_ports} {
    puts $out "SET ASIDE input $name: clock port"
    continue
  }
  if {$name in $with_case} {
    puts $out "SET ASIDE input $name: case analysis"
    continue
  }
  set ends [find_timing_paths -from [::query_get_ports $name] -path_delay max -group_path_count 1]
  if {[llength $ends] > 0 && [llength [lsearch -all -inline -not [lmap end $ends { $end is_path_delay }] 1]] == 0} {
    puts $out "SET ASIDE input $name: bounded by set_max_delay"
    continue
  }
  fail UNCONSTRAINED "input $name: no input delay"
}

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set outputs [lmap port [all_outputs] { get_full_name $port }]
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {$name in $outputs && $name ni $with_case} {
      fail UNCONSTRAINED "output $name: no output delay"
    }
  } elseif {[string trim $line] ne "" && ![string match "Warning: There * unconstrained endpoint*" $line]} {
    error "check_sdc: unread line of check_setup: $line"
  }
}

# MIN AND MAX DELAYS
# The delays are read back from the timer's own state, written out as SDC, because a delay set
# without -add_delay replaces the ones before it. A line without -min or -max sets both, and one
# without -rise or -fall sets both data edges. Every port, clock and clock edge with a delay must
# have all four.
set written [file rootname $::env(REPORT)].written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set written_lines [split [read $file] \n]
close $file
array set delays {}
foreach line $written_lines {
  if {![regexp {^set_(input|output)_delay \S+ (.*)$} $line -> direction rest]} {
    continue
  }
  if {[regexp {^(.*) \[get_pins \{[^\}]*\}\]$} $rest]} {
    continue
  }
  if {![regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $rest -> options name]} {
    error "check_sdc: unread line of the written constraints: $line"
  }
  set clock "no clock"
  regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
  set words [regsub -all {\[get_\w+ \{[^\}]*\}\]} $options ""]
  if {"-clock_fall" in $words} {
    append clock " falling edge"
  }
  set limits [lmap limit {min max} { if {"-$limit" in $words} { set limit } else { continue } }]
  set edges [lmap edge {rise fall} { if {"-$edge" in $words} { set edge } else { continue } }]
  if {$limits eq ""} {
    set limits {min max}
  }
  if {$edges eq ""} {
    set edges {rise fall}
  }
  foreach limit $limits {
    foreach edge $edges {
      lappend delays([list $direction $name $clock]) "$limit $edge"
    }
  }
}
if {[array size delays] == 0} {
  fail ERROR "no port delay read back from the timer"
}
set complete 0
foreach key [lsort -dictionary [array names delays]] {
  lassign $key direction name clock
  set missing 0
  foreach limit {min max} {
    set edges [lmap edge {rise fall} { if {"$limit $edge" in $delays($key)} { continue } else { set edge } }]
    if {$edges ne ""} {
      fail ONE-SIDED "$direction $name: no -$limit delay ([join $edges {, }]) to $clock"
      set missing 1
    }
  }
  if {!$missing} {
    incr complete
  }
}
puts $out "port delays: [array size delays] by port and clock edge, $complete with min and max on both data edges"
puts $out "ports: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
close $out

if {$failures > 0} {
  puts "check sdc: $failures failures in [file tail $::env(SDC)], see $::env(REPORT)"
  exit 1
}
puts "check sdc: [file tail $::env(SDC)] reads cleanly, every port constrained with min and max delays"
