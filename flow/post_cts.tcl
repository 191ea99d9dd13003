proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNGATED LEAVES OF THE CORE TREE
# Buffers that drive register clock pins straight from the tree, with no clock gate above them
set leaves {}
set queue [list [$block findNet core_clk_tree]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[clock_cell $inst]} {
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL" && [clock_cell [$driver getInst]]} {
    lappend leaves [$driver getInst]
  }
}
if {[llength $leaves] == 0} {
  error "post_cts: the core tree has no ungated leaf buffers"
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own, a twin of the nearest ungated leaf buffer, on the
# same net one level up, so it sees the flops' insertion delay. The buffer stands just outside
# the pin-edge halo.
set index 0
foreach item $::pnc_sram_clock_pins {
  lassign $item inst_name pin_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm $pin_name]
  lassign [centre [$pin getBBox]] pin_x pin_y
  lassign [centre [$sram getBBox]] - sram_y
  set buffer_y [expr {$pin_y < $sram_y ? $pin_y - 47.0 : $pin_y + 42.0}]

  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set upper [[$leaf findITerm A] getNet]
    if {[llength [$upper getITerms]] > 8} {
      continue
    }
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf level net has room for $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] core_clk_sram_buf_$index]
  set net [odb::dbNet_create $block core_clk_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts [format "post_cts: %s/%s on %s, beside leaf %s %.0f um away" $inst_name $pin_name \
        [[[$best findITerm A] getNet] getName] [$best getName] $best_distance]
  incr index
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
