# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set gate_master sg13g2_slgcp_1
set leaf_limit 8 ;# register clock pins on one leaf of a synthesis gate
set leaf_depth 1 ;# buffers or inverters in series between a synthesis gate and its leaf

set failures 0
set out [open $::env(REPORT) w]
puts $out "clock gates of [file tail $::env(DEF)], ungated registers of $::env(UNGATED)"
proc fail {text} {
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

foreach gate $synthesis_gates {
  set name [plain [$gate getName]]
  lassign [clock_loads [[$gate findITerm GCLK] getNet]] registers buffers others
  set deeper {}
  foreach buffer $buffers {
    set output [output_pin $buffer]
    if {$output eq ""} {
      lappend others "[plain [$buffer getName]] (no output)"
      continue
    }
    lassign [clock_loads [$output getNet]] leaf_registers leaf_buffers leaf_others
    incr registers $leaf_registers
    foreach inst $leaf_buffers {
      lappend deeper [plain [$inst getName]]
    }
    lappend others {*}$leaf_others
  }
  if {[llength $others] > 0} {
    fail "leaf $name: GCLK drives [join $others {, }]"
  } elseif {[llength $deeper] > 0} {
    fail "leaf $name: GCLK reaches its registers through more than $leaf_depth level of buffers ([join $deeper {, }])"
  } elseif {$registers == 0} {
    fail "leaf $name: GCLK drives no register"
  } elseif {$registers > $leaf_limit} {
    fail "leaf $name: GCLK drives $registers register clock pins, over $leaf_limit"
  }
}

# SUMMARY
if {[llength $synthesis_gates] == 0} {
  fail "no synthesis clock gate (*clockgate*) in the layout"
}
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
