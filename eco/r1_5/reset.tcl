# LAYOUT
read_db $::env(RESET_ECO_INPUT_DB)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "reset eco: no instance $name in the released layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "reset eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [master_of $inst]]
}

# The cell output or port that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net ahead of the buffers and inverters that lie between it and its source, and whether an
# odd number of inverters lies between
proc source_net {net} {
  set inverted 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list $net $inverted]
    }
    set inst [$iterm getInst]
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return [list $net $inverted]
    }
    set net [pin_net $inst A]
  }
}

# The input pins that a net reaches in its own polarity through buffers and inverter pairs
proc reached_pins {net {inverted 0}} {
  set found {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[reached_pins [pin_net $inst X] $inverted]
    } elseif {[is_inverter $inst]} {
      lappend found {*}[reached_pins [pin_net $inst Y] [expr {!$inverted}]]
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  return $found
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "reset eco: no port $name"
  }
  return [$bterm getNet]
}

# Every signal net whose pins change loses its wires, and a net left without loads goes with its
# driver. The supply nets keep their special wiring.
set touched [dict create]
set removed_insts {}

proc touch {net} {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

# The lane capture flops are held against repair; the hold is lifted only while their scan input moves.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $old
  touch $net
  puts "reset eco: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

proc remove_inst {inst} {
  global removed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      touch $net
    }
  }
  lappend removed_insts [$inst getName]
  odb::dbInst_destroy $inst
}

# Buffers, inverters and ties whose loads went, and nets left with no pins, go too.
proc sweep_dead_logic {} {
  global touched
  set swept 1
  while {$swept} {
    set swept 0
    dict for {name net} $touched {
      if {[llength [load_pins $net]] > 0 || [$net getBTermCount] > 0} {
        continue
      }
      set iterm [driver $net]
      if {$iterm ne ""} {
        set inst [$iterm getInst]
        if {![is_buffer $inst] && ![is_inverter $inst] && ![regexp {^sg13g2_tie} [master_of $inst]]} {
          error "reset eco: [$inst getName] ([master_of $inst]) drives nothing after the change"
        }
        remove_inst $inst
      }
      dict unset touched $name
      odb::dbNet_destroy $net
      set swept 1
      break
    }
  }
}

# A database read from DEF, as the released 1.2 one is, keeps no routing layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set test_mode [port_net test_mode]
set receiver_stages [dict create]
foreach lane {a b} {
  set rx_stages [list [find_inst "u_lane_${lane}_rx_rst_sync.stage1\$_DFF_PN0_"] \
                      [find_inst "u_lane_${lane}_rx_rst_sync.stage2\$_DFF_PN0_"]]
  set wr_stage2 [find_inst "u_lane_${lane}_wr_rst_sync.stage2\$_DFF_PN0_"]
  set wr_stage1 [find_inst "u_lane_${lane}_wr_rst_sync.stage1\$_DFF_PN0_"]
  set rd_stages [list [find_inst "u_lane_${lane}_rd_rst_sync.stage1\$_DFF_PN0_"] \
                      [find_inst "u_lane_${lane}_rd_rst_sync.stage2\$_DFF_PN0_"]]

  # NETS OF THE LANE
  # The receiver's synchronizer is reset by the lane reset alone, after the port's buffers. The
  # write side's is reset by the lane and core resets together.
  set lane_reset [pin_net [lindex $rx_stages 0] RESET_B]
  if {[source_net $lane_reset] ne [list [port_net lane_${lane}_rst_n] 0]} {
    error "reset eco: the receiver's synchronizer of lane $lane is not reset from lane_${lane}_rst_n"
  }
  set both_resets [pin_net $wr_stage1 RESET_B]
  if {[pin_net $wr_stage2 RESET_B] ne $both_resets} {
    error "reset eco: the write side's synchronizer of lane $lane has two reset nets"
  }
  set write_release [pin_net $wr_stage2 Q]

  # SYNCHRONIZER OUTPUT MUXES
  # Each synchronizer ends in the test-mode mux: A0 the second stage, A1 the reset input, S test_mode.
  foreach {name stages} [list rx $rx_stages rd $rd_stages] {
    set found {}
    foreach iterm [reached_pins [pin_net [lindex $stages 1] Q]] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_mux2} [master_of $inst]] && [[$iterm getMTerm] getName] eq "A0"} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "reset eco: [llength $found] test-mode muxes after the $name synchronizer of lane $lane"
    }
    set mux [lindex $found 0]
    if {[source_net [pin_net $mux S]] ne [list $test_mode 0]} {
      error "reset eco: the $name mux of lane $lane, [$mux getName], is not selected by test_mode"
    }
    set mux_$name $mux
  }

  # CORE DOMAIN
  # The read-side synchronizer takes the lane reset alone, since the core reset clears the read side.
  foreach inst $rd_stages {
    move_pin $inst RESET_B $lane_reset
  }
  move_pin $mux_rd A1 $lane_reset

  # LANE DOMAIN
  # The receiver takes the write side's synchronized reset: its mux is wired as the write side's.
  move_pin $mux_rx A0 $write_release
  move_pin $mux_rx A1 $both_resets

  dict set receiver_stages $lane $rx_stages
}
sweep_dead_logic

# SCAN CHAINS
# Each lane's chain runs on past its receiver's synchronizer, whose flops go.
dict for {lane rx_stages} $receiver_stages {
  set scan_source [pin_net [lindex $rx_stages 0] SCD]
  set seen 0
  while {[set iterm [driver $scan_source]] ne "" && [lsearch -exact $rx_stages [$iterm getInst]] >= 0} {
    set scan_source [pin_net [$iterm getInst] SCD]
    if {[incr seen] > 2} {
      error "reset eco: the chain of lane $lane loops through its receiver's synchronizer"
    }
  }
  foreach stage $rx_stages {
    foreach iterm [load_pins [pin_net $stage Q]] {
      set inst [$iterm getInst]
      if {[lsearch -exact $rx_stages $inst] >= 0} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        error "reset eco: [$stage getName] still drives [$inst getName]/[[$iterm getMTerm] getName]"
      }
      move_pin $inst SCD $scan_source
    }
  }
  foreach stage $rx_stages {
    remove_inst $stage
  }
}

sweep_dead_logic
dict for {name net} $touched {
  if {[driver $net] eq "" && [$net getBTermCount] == 0} {
    error "reset eco: net $name has no driver after the change"
  }
}
puts "reset eco: removed [llength $removed_insts] cells: [lsort $removed_insts]"

# FILL AND ROUTING
filler_placement $::env(FILL_CELLS)
check_placement

# A database read from DEF holds no supply connection rules either, so the fill's are given here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(RESET_ECO_DRC)
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

set antenna_repairs 0
while {[check_antennas] > 0} {
  if {[incr antenna_repairs] > 3} {
    error "reset eco: antenna violations remain after three repairs"
  }
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "reset eco: detailed routing left violations, see $drc_report"
}
if {![design_is_routed]} {
  error "reset eco: the design has unrouted nets"
}

# SUMMARY
set changes [open $::env(RESET_ECO_CHANGES) w]
foreach name [lsort $removed_insts] {
  puts $changes "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "rerouted $name"
  puts "reset eco: rerouted $name"
}
close $changes
puts "reset eco: [llength $removed_insts] cells removed, [dict size $touched] nets rerouted, $antenna_repairs antenna repairs"
write_db $::env(RESET_ECO_OUTPUT_DB)
