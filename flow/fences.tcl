proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  error "fences: no SRAM instance under $wrapper"
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Clock nets of a domain: the multiplexer's output and what buffers, inverters and gates make of it
proc domain_clock_nets {mux} {
  set block [ord::get_db_block]
  set queue [list [[[$block findInst $mux] findITerm X] getNet]]
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

# Flops under prefix on the given clock nets, and the logic under prefix in front of them
proc clocked_side {prefix clock_nets} {
  set block [ord::get_db_block]
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      if {[[$inst findITerm CLK] getNet] in $clock_nets} {
        dict set members $inst 1
        lappend queue $inst
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[string match "$prefix.*" [$source getName]] && ![sequential $source] && ![dict exists $members $source]} {
        dict set members $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $members]
}

# Inclusive region holding a group. Port, clock and repair buffers join no group, and an
# exclusive fence would push a lane's input and clock buffers out of it.
proc add_region {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
lassign [sram_box u_trace_ram0] trace0_x0
lassign [sram_box u_trace_ram1] - - trace1_x1
lassign [sram_box u_est_ram] est_x0

# LANE RECEIVER REGIONS
# Each lane's clock multiplexer, reset synchronizers, receiver and FIFO write side, beside its pins
# in the south row: lane A west of trace bank 0, lane B in the 160 um east of trace bank 1.
set lane_b_x0 [expr {$trace1_x1 + 20}]
set lane_spans [list a [list $core_x0 [expr {$trace0_x0 - 20}]] \
                     b [list $lane_b_x0 [expr {min($lane_b_x0 + 160, $est_x0 - 20)}]]]
foreach {lane span} $lane_spans {
  set members {}
  foreach inst [$block getInsts] {
    foreach prefix [list u_lane_${lane}_rx u_lane_${lane}_rx_rst_sync u_lane_${lane}_wr_rst_sync u_lane_${lane}_clk_mux] {
      if {[string match "$prefix.*" [$inst getName]]} {
        lappend members $inst
      }
    }
  }
  set fifo_write [clocked_side u_fifo_$lane [domain_clock_nets u_lane_${lane}_clk_mux.u_cell]]
  if {[llength $members] == 0 || [llength $fifo_write] == 0} {
    error "fences: no lane $lane receiver or FIFO write side found"
  }
  set members [concat $members $fifo_write]

  # Height for half density, whole rows, at least 40 um
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lassign $span x0 x1
  set height [expr {max(40.0, ceil($area / 0.5 / ($x1 - $x0) / 3.78) * 3.78)}]

  add_region lane_${lane}_rx [list $x0 $core_y0 $x1 [expr {$core_y0 + $height}]] $members
  puts [format "fences: lane_%s_rx holds %d cells, %.0f um2, in %.1f x %.1f um" \
        $lane [llength $members] $area [expr {$x1 - $x0}] $height]
}

# PASS-THROUGH STAGES
# The first stage stands by the west pins and the second by the east pins, in strips as tall as
# the pins' span. Wire length alone would let both drift anywhere along the bus.
set core_x1 [microns [$core xMax]]
set pin_ys {}
foreach bterm [$block getBTerms] {
  if {[string match "pt_in_*" [$bterm getName]]} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_ys [microns [$pin_box yMin]]
  }
}
set pt_y0 [expr {floor(([tcl::mathfunc::min {*}$pin_ys] - 10 - $core_y0) / 3.78) * 3.78 + $core_y0}]
set pt_y1 [expr {ceil(([tcl::mathfunc::max {*}$pin_ys] + 10 - $core_y0) / 3.78) * 3.78 + $core_y0}]
foreach {stage x0 x1} [list 1 $core_x0 [expr {$core_x0 + 100}] 2 [expr {$core_x1 - 100}] $core_x1] {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_pt_pipe.pt_stage${stage}*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "fences: no pass-through stage $stage registers found"
  }
  add_region pt_stage$stage [list $x0 $pt_y0 $x1 $pt_y1] $members
  puts [format "fences: pt_stage%d holds %d cells in %.1f x %.1f um" \
        $stage [llength $members] [expr {$x1 - $x0}] [expr {$pt_y1 - $pt_y0}]]
}
