proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# The tree net one level up: the input net of the buffer or inverter that drives this one
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [$parent isDoNotTouch]} {
    return ""
  }
  return $parent
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY SRAM BRANCHES
# Each SRAM kept off the tree gets a buffer of its own just outside its pin-edge halo, on the tree
# net above its read registers' leaves whose arrival comes nearest to the lead at the slow corner.
# A few nets of the right arrival are tried, and the one that gives the lead best is kept.
set index 0
foreach item $::pnc_early_sram_clock_pins {
  lassign $item inst_name pin_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm $pin_name]

  set arrivals {}
  set candidates {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set clock [[$load getInst] findITerm CLK]
      lappend arrivals [slow_arrival $clock]
      set net [clock_parent [$clock getNet]]
      while {$net ne ""} {
        dict set candidates $net 1
        set net [clock_parent $net]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "post_cts: no read registers found for $inst_name"
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  lassign [pin_centre $pin] pin_x pin_y
  set sram_box [$sram getBBox]
  set buffer_y [expr {$pin_y < ([$sram_box yMin] + [$sram_box yMax]) / 2.0 / $dbu ? $pin_y - 47.0 : $pin_y + 42.0}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_clk_early_sram_buf_$index]
  set net [odb::dbNet_create $block core_clk_early_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED

  # Nets ranked by how near the arrival at their loads lies to the aim, less the buffer's own delay
  set ranked {}
  foreach candidate [dict keys $candidates] {
    if {[load_count $candidate] >= 8} {
      continue
    }
    set driver [$candidate getFirstOutput]
    set arrival [slow_arrival $driver]
    lappend ranked [list [expr {abs($arrival + 0.15 - ($register_arrival - $lead))}] $candidate]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
    set candidate [lindex $entry 1]
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set got [expr {$register_arrival - [slow_arrival $pin]}]
    if {$best eq "" || abs($got - $lead) < abs([lindex $best 1] - $lead)} {
      set best [list $candidate $got]
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "post_cts: no tree net above the read registers of $inst_name has room"
  }
  lassign $best candidate got
  [$buffer findITerm A] connect $candidate
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts [format "post_cts: %s/%s on %s, %.3f ns ahead of its %d read registers (aim %.3f)" $inst_name $pin_name \
        [$candidate getName] $got [llength $arrivals] $lead]
  incr index
}
estimate_parasitics -placement

# The other SRAMs, legalization, the constraints after the tree and repair
source [file join [file dirname [file normalize [info script]]] .. post_cts.tcl]
