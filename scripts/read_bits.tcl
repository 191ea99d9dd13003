source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set stage_sdc [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "4_cts.sdc"}]

# A DEF given in REPORT_DEF stands in for the stage's database, so the check judges the layout
# file that is handed on, and a damaged copy of it.
if {[info exists ::env(REPORT_DEF)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(REPORT_DEF)
  read_sdc $::env(RESULTS_DIR)/$stage_sdc
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
} else {
  load_design $stage.odb $stage_sdc
}

set tree_built [expr {$stage ni {3_place 2_floorplan}}]
if {$tree_built} {
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}
# A routed stage is timed on the parasitics extracted at each corner, when they are given.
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
puts $out "stage $stage, clocks [expr {$tree_built ? "propagated" : "ideal"}], $wires"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc worst_slack {delay corner args} {
  set slack inf
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Read data pins and the register that each one feeds, through the buffers and inverters that
# repair may have put on the net. Any other load is listed as the logic between.
proc read_register {iterm} {
  set cells 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1} {
      break
    }
    if {[[$load getMTerm] getName] eq "D"} {
      return [list [$load getInst] $cells ""]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      break
    }
    incr cells
    set net [[[$load getInst] getFirstOutput] getNet]
  }
  if {$net eq "NULL"} {
    return [list "" $cells "unconnected"]
  }
  set between [lmap load [$net getITerms] {
    if {![$load isInputSignal]} continue
    string cat [[$load getInst] getName] / [[$load getMTerm] getName]
  }]
  return [list "" $cells [join $between " "]]
}

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] .] 0] $inst
  }
}
set listed $::env(READ_SRAMS)

# READ BITS
puts $out [format "%-12s %4s %-34s %9s %6s %9s" sram bit register "distance" cells "slack"]
set failures 0
set summary {}
set verdicts {}
foreach wrapper [lsort [dict keys $srams]] {
  set sram [dict get $srams $wrapper]
  set slacks {}
  set tangled 0
  set buffered 0
  set open 0
  set rows {}
  foreach iterm [$sram getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_DOUT\[(\d+)\]$} $pin_name -> bit]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open
      continue
    }
    lassign [read_register $iterm] register cells between
    set pin [get_pins "[$sram getName]/$pin_name"]
    set slack [worst_slack max slow -through $pin]
    lappend slacks $slack
    if {$register eq ""} {
      incr tangled
      set detail "logic between: $between"
      set distance ""
    } else {
      set detail [string map {\\ ""} [$register getName]]
      lassign [centre [$iterm getBBox]] px py
      lassign [centre [[$register findITerm D] getBBox]] fx fy
      set distance [format %.1f [expr {abs($px - $fx) + abs($py - $fy)}]]
      if {$cells > 0} {
        incr buffered
      }
    }
    lappend rows [list $bit [format "%-12s %4d %-34s %9s %6s %+9.3f" $wrapper $bit $detail $distance $cells $slack]]
  }
  if {$wrapper in $listed} {
    foreach row [lsort -integer -index 0 $rows] {
      puts $out [lindex $row 1]
    }
  }
  set slacks [lsort -real $slacks]
  set under [llength [lmap slack $slacks {if {$slack >= 0.1} continue; set slack}]]
  dict set summary $wrapper [list [llength $slacks] [lindex $slacks 0] [lindex $slacks end] $under $tangled $buffered]
  if {$wrapper in $listed} {
    set untimed [llength [lsearch -all -exact $slacks inf]]
    set worst none
    if {[llength $slacks] > 0} {
      set worst [format %+.3f [lindex $slacks 0]]
    }
    set verdict PASS
    if {[llength $slacks] == 0 || $under + $tangled + $buffered + $open + $untimed > 0} {
      set verdict FAIL
      incr failures
    }
    lappend verdicts [format "verdict %-12s %3d bits, worst %s ns, %d under +0.1 ns, %d buffered, %d with logic between, %d open, %d untimed: %s" \
                      $wrapper [llength $slacks] $worst $under $buffered $tangled $open $untimed $verdict]
  }
}
foreach wrapper $listed {
  if {![dict exists $srams $wrapper]} {
    incr failures
    lappend verdicts [format "verdict %-12s not in the layout: FAIL" $wrapper]
  }
}

# CLOCK LEAD
# The SRAM clock pin's arrival against the mean arrival at its read registers, slow corner
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

puts $out ""
puts $out [format "%-12s %5s %9s %9s %7s %11s %11s %11s %11s %11s" sram bits "min" "max" "<0.1" \
           "clock lead" "setup in" "hold in" "hold in" "read hold"]
puts $out [format "%-12s %5s %9s %9s %7s %11s %11s %11s %11s %11s" "" "" slow slow "" slow slow slow fast fast]
dict for {wrapper figures} $summary {
  lassign $figures bits low high under tangled buffered
  set sram [dict get $srams $wrapper]
  set inputs {}
  set clock_pins {}
  foreach pin [get_pins "[$sram getName]/*"] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  set lead "-"
  if {$tree_built} {
    set registers {}
    foreach iterm [$sram getITerms] {
      if {[regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set register [lindex [read_register $iterm] 0]
        if {$register ne ""} {
          lappend registers [clock_arrival [get_pins "[$register getName]/CLK"]]
        }
      }
    }
    set macro_arrival [tcl::mathfunc::min {*}[lmap pin $clock_pins {clock_arrival $pin}]]
    if {[llength $registers] > 0} {
      set lead [format %+.3f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $macro_arrival}]]
    }
  }
  set setup_in [worst_slack max slow -to $inputs]
  set hold_slow [worst_slack min slow -to $inputs]
  set hold_fast [worst_slack min fast -to $inputs]
  set read_hold [worst_slack min fast -from $clock_pins]
  puts $out [format "%-12s %5d %+9.3f %+9.3f %7d %11s %+11.3f %+11.3f %+11.3f %+11.3f%s" $wrapper $bits $low $high $under \
             $lead $setup_in $hold_slow $hold_fast $read_hold \
             [expr {$tangled ? " ($tangled with logic between)" : ""}][expr {$buffered ? " ($buffered buffered)" : ""}]]
}

# VERDICT
# Each listed SRAM passes with every read pin connected straight to its register's D and timed
# with +0.1 ns of setup slack or more at the slow corner.
puts $out ""
puts $out [join $verdicts \n]
close $out

puts "read bits: [llength $listed] SRAMs listed, $failures failing (bits under +0.1 ns, buffered, with logic between, open or untimed)"
