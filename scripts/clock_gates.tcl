# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set gate_master sg13g2_slgcp_1
set leaf_limit 8 ;# register clock pins on one leaf of a synthesis gate
set leaf_depth 1 ;# levels of buffers or inverters between a synthesis gate and registers near each other

set failures 0
set out [open $::env(REPORT) w]
puts $out "clock gates of [file tail $::env(DEF)], ungated registers of $::env(UNGATED)"
# A leaf that misses the rule passes only while the open items list it, under the key
# check-clock-gates-133 with the word leaf and the gate's name.
set open_leaves [dict create]
if {[info exists ::env(PENDING)]} {
  set listing [open $::env(PENDING)]
  while {[gets $listing line] >= 0} {
    if {[regexp {^check-clock-gates-133\s+leaf\s+(\S+):\s*(.+)$} $line -> gate reason]} {
      dict set open_leaves $gate $reason
    }
  }
  close $listing
}
proc fail {text} {
  if {[regexp {^leaf (\S+):} $text -> gate] && [dict exists $::open_leaves $gate]} {
    puts $::out "PENDING $text ([dict get $::open_leaves $gate])"
    dict unset ::open_leaves $gate
    return
  }
  puts $::out "FAIL $text"
  incr ::failures
}

# The DEF escapes the brackets of bus names, and the report and the list leave them plain.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::gate_master}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![is_gate $inst]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [$bterm getName]
    }
  }
  return ""
}

# CLOCK PATHS
# The clock gates between a net and its root (a port or a clock mux), nearest first, with the root.
# Nets are cached by name, and a net met again while its own trace is open reads as a loop.
set clock_cache [dict create]
proc trace_clock {net} {
  if {$net eq "NULL"} {
    return [list {} "open"]
  }
  set key [$net getName]
  if {[dict exists $::clock_cache $key]} {
    return [dict get $::clock_cache $key]
  }
  dict set ::clock_cache $key [list {} "loop at [plain $key]"]
  set result [clock_root $net]
  dict set ::clock_cache $key $result
  return $result
}

proc clock_root {net} {
  set port [input_port $net]
  if {$port ne ""} {
    return [list {} "port $port"]
  }
  set pin [driver $net]
  if {$pin eq ""} {
    return [list {} "undriven net [plain [$net getName]]"]
  }
  set inst [$pin getInst]
  if {[is_gate $inst]} {
    lassign [trace_clock [[$inst findITerm CLK] getNet]] gates root
    return [list [linsert $gates 0 [plain [$inst getName]]] $root]
  }
  if {[is_buffer $inst]} {
    set input [buffer_input $inst]
    return [trace_clock [expr {$input eq "" ? "NULL" : [$input getNet]}]]
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_mux* $master]} {
    return [list {} "mux [plain [$inst getName]]"]
  }
  return [list {} "$master [plain [$inst getName]]"]
}

# CELLS
set synthesis_gates {}
set unit_gates {}
set other_gates {}
set flops {}
set registers_by_name [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[is_gate $inst]} {
    if {[string match *clockgate* $name]} {
      lappend synthesis_gates $inst
    } elseif {[string match *.u_clock_gate.u_cell $name]} {
      lappend unit_gates $inst
    } else {
      lappend other_gates $inst
    }
  } elseif {[is_register $inst]} {
    regsub {\$_.*$} $name {} base
    dict lappend registers_by_name $base $inst
    if {![string match spare_* $name]} {
      lappend flops $inst
    }
  }
}

# TEST ENABLE
# Every gate's SCE must come from scan_en through buffers and inverters alone.
foreach gate [concat $synthesis_gates $unit_gates $other_gates] {
  set name [plain [$gate getName]]
  set net [[$gate findITerm SCE] getNet]
  if {$net eq "NULL"} {
    fail "test enable $name/SCE: open"
    continue
  }
  set sce_net [plain [$net getName]]
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set source "an open input"
      break
    }
    set port [input_port $net]
    if {$port eq "scan_en"} {
      break
    } elseif {$port ne ""} {
      set source "port $port"
      break
    }
    set pin [driver $net]
    if {$pin eq ""} {
      set source "undriven net [plain [$net getName]]"
      break
    }
    set inst [$pin getInst]
    if {![is_buffer $inst]} {
      set source "[[$inst getMaster] getName] [plain [$inst getName]]"
      break
    }
    set input [buffer_input $inst]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  if {$depth == 64} {
    set source "a chain of over 64 buffers"
  }
  if {$source ne ""} {
    fail "test enable $name/SCE: net $sce_net comes from $source, not from scan_en"
  }
}

# UNGATED REGISTERS
set list_file [open $::env(UNGATED)]
set header [gets $list_file]
if {$header ne "register\treason"} {
  close $list_file
  error "clock_gates: $::env(UNGATED) starts with '$header', not the header register<TAB>reason"
}
set listed 0
set missing 0
set line_number 1
while {[gets $list_file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 2 || [lindex $fields 0] eq ""} {
    close $list_file
    error "clock_gates: $::env(UNGATED) line $line_number is not register<TAB>reason: '$line'"
  }
  set register [lindex $fields 0]
  incr listed
  if {![dict exists $registers_by_name $register]} {
    incr missing
    fail "ungated $register: no register of that name in the layout"
    continue
  }
  foreach inst [dict get $registers_by_name $register] {
    lassign [trace_clock [[$inst findITerm CLK] getNet]] gates root
    # The unit gates of the RTL were designed with their registers; only the gates of synthesis count.
    set gates [lsearch -all -inline -glob $gates *clockgate*]
    if {[llength $gates] > 0} {
      fail "ungated $register: clock through [join $gates {, }] from $root"
    } elseif {![regexp {^(port|mux) } $root]} {
      fail "ungated $register: clock traced to $root, not to a port or a clock mux"
    }
  }
}
close $list_file
if {$listed == 0} {
  error "clock_gates: $::env(UNGATED) lists no register"
}

# LEAF CLUSTERS
# A synthesis gate drives its registers directly, or through one level of buffers or inverters
# that drive registers alone, and no more registers than a leaf cluster holds.
proc clock_loads {net} {
  set registers 0
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    } elseif {[is_buffer $inst]} {
      lappend buffers $inst
    } else {
      lappend others "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $registers $buffers $others]
}

# The registers behind a net, through any buffers and inverters, with the deepest level reached
proc registers_below {net level registers_name depth_name others_name} {
  upvar $registers_name registers $depth_name depth $others_name others
  lassign [clock_loads $net] count buffers found_others
  lappend others {*}$found_others
  if {$count > 0} {
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$iterm getInst]
      }
    }
  }
  foreach buffer $buffers {
    set output [output_pin $buffer]
    if {$output eq ""} {
      lappend others "[plain [$buffer getName]] (no output)"
      continue
    }
    registers_below [$output getNet] [expr {$level + 1}] registers depth others
  }
}

# Registers farther apart than this from their centre may keep the tree builder's tree.
set leaf_reach_um 60.0
set wide_gates 0
set dbu [$block getDbUnitsPerMicron]
foreach gate $synthesis_gates {
  set name [plain [$gate getName]]
  set registers {}
  set depth 0
  set others {}
  registers_below [[$gate findITerm GCLK] getNet] 0 registers depth others
  set spread 0.0
  if {[llength $registers]} {
    set x 0.0
    set y 0.0
    foreach inst $registers {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    foreach inst $registers {
      lassign [$inst getLocation] inst_x inst_y
      set spread [expr {max($spread, (abs($inst_x - $x) + abs($inst_y - $y)) / $dbu)}]
    }
  }
  if {[llength $others] > 0} {
    fail "leaf $name: GCLK drives [join $others {, }]"
  } elseif {[llength $registers] == 0} {
    fail "leaf $name: GCLK drives no register"
  } elseif {[llength $registers] > $leaf_limit} {
    fail "leaf $name: GCLK drives [llength $registers] register clock pins, over $leaf_limit"
  } elseif {$spread <= $leaf_reach_um && $depth > $leaf_depth} {
    fail [format "leaf %s: registers within %.1f um of their centre, reached through %d levels of buffers, over %d" \
          $name $spread $depth $leaf_depth]
  } elseif {$spread > $leaf_reach_um} {
    incr wide_gates
  }
}
# SUMMARY
proc unit_of {name} {
  return [lindex [split $name .] 0]
}
set gates_by_unit [dict create]
foreach gate $synthesis_gates {
  dict incr gates_by_unit [unit_of [plain [$gate getName]]]
}
set bits_by_unit [dict create]
set bits_by_gate [dict create]
set gated 0
set roots [dict create]
foreach flop $flops {
  lassign [trace_clock [[$flop findITerm CLK] getNet]] gates root
  dict incr roots [lindex $root 0]
  if {[llength $gates] == 0} {
    continue
  }
  incr gated
  foreach gate $gates {
    if {[string match *clockgate* $gate]} {
      dict incr bits_by_unit [unit_of $gate]
      dict incr bits_by_gate $gate
      break
    }
  }
}
proc counts {table} {
  set total 0
  set parts {}
  foreach key [lsort [dict keys $table]] {
    incr total [dict get $table $key]
    lappend parts "$key [dict get $table $key]"
  }
  return "$total ([join $parts {, }])"
}

puts $out "synthesis gates: [counts $gates_by_unit]"
puts $out "unit gates: [llength $unit_gates]"
if {[llength $other_gates] > 0} {
  puts $out "other gates: [llength $other_gates] ([join [lmap gate $other_gates { plain [$gate getName] }] {, }])"
}
puts $out "bits behind synthesis gates: [counts $bits_by_unit]"
if {[dict size $bits_by_gate] > 0} {
  set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $bits_by_gate] 0]
  puts $out "largest synthesis gate: [dict get $bits_by_gate $widest] bits behind $widest"
}
puts $out [format "gated flip-flops: %d of %d (%.1f %%), spare cells left out" $gated [llength $flops] \
  [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]]
puts $out "clock roots of the flip-flops: [counts $roots]"
puts $out "ungated list: $listed registers, $missing not found in the layout"
puts $out [format "gates whose registers lie over %.0f um from their centre, with the tree builder's tree: %d" $leaf_reach_um $wide_gates]
foreach gate [dict keys $open_leaves] {
  fail "open item $gate: listed as open, but its leaf keeps the rule"
}
if {$failures == 0} {
  puts $out "CLOCK GATES PASS"
} else {
  puts $out "CLOCK GATES FAIL: $failures"
}
close $out
puts "clock gates: [llength $synthesis_gates] synthesis, [llength $unit_gates] unit, $failures failures"
if {$failures > 0} {
  exit 1
}
